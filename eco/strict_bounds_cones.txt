# Written by python3 scripts/eco_cones.py --base /var/cache/zogno-rvu/relC/rvu_top/synth.v --patched build/rvu_top/synth.v --output eco/strict_bounds_cones.txt
base netlist     /var/cache/zogno-rvu/relC/rvu_top/synth.v
patched netlist  build/rvu_top/synth.v

Endpoints are the inputs of every flop, clock gate, macro and partition and
every output port. A cone is the logic back to the nearest flop, gate, macro,
partition or input port. Cells are matched by function and inputs, with drive
strength, threshold flavour and buffers left out. Each endpoint whose cone
differs is then proven alike or shown to differ (yosys equiv_simple).

flops              base 2753, patched 2753
flops added        0
flops removed      0
endpoints          base 6999, patched 6999, 0 only in base, 0 only in patched
endpoints whose cone differs in structure  1144
  of which the function differs            18
  of which the function is proven alike    1126

Function differs: 18 endpoints of 18 registers, ports or cells
  endpoint                                     cone cells, base  patched
  stage_execute[0]_reg/D                                     15       64
  stage_execute[1]_reg/D                                     15       64
  stage_execute[2]_reg/D                                     15       67
  stage_execute[3]_reg/D                                     16       61
  u_clamp_counts.c1_increment[0]_reg/D                       61       69
  u_clamp_counts.c1_increment[1]_reg/D                       57       67
  u_clamp_counts.c1_increment[2]_reg/D                       60       69
  u_clamp_counts.c1_increment[3]_reg/D                       56       65
  u_clamp_counts.c1_valid_reg/D                             231      265
  u_clamp_counts.u_c1_gate.u_icg/ENA                        231      263
  u_gather.pipe_refused[0]_reg/D                             14       66
  u_gather.pipe_refused[1]_reg/D                             14       66
  u_gather.pipe_refused[2]_reg/D                             14       67
  u_gather.pipe_refused[3]_reg/D                             15       62
  u_lane0/req_valid                                          12       63
  u_lane1/req_valid                                          12       63
  u_lane2/req_valid                                          12       65
  u_lane3/req_valid                                          13       60
  cells of these cones together: base 251 (6 buffers), patched 288 (14 buffers)
  logic cells without a match: 151 in the patched cones, 122 in the base cones

Restructured, function proven alike: 1126 endpoints of 968 registers, ports or cells
  answer_data                                     64
  clk_en                                           4
  core_reset_reg                                   1
  lane_reset_n                                     4
  merged_row                                     128
  port ahb_rdata                                  32
  port ahb_readyout                                1
  port ahb_resp                                    1
  req_cond                                        16
  req_op                                          16
  req_operand                                    256
  request_toggle_reg                               1
  request_word                                     2
  request_write_reg                                1
  t3_entry                                       128
  t3_lane_active                                   4
  u_ahb_slave                                    159
  u_clamp_counts                                  66
  u_lane0                                          1
  u_lane1                                          1
  u_lane2                                          1
  u_lane3                                          1
  u_translate                                     80
  cells of these cones together: base 5088 (364 buffers), patched 5116 (355 buffers)
  logic cells without a match: 4102 in the patched cones, 4065 in the base cones
