# Lane partition settings

# Synthesis
set top_module rvu_lane
set black_boxes {}
set delay_target 500

# Floorplan
set utilization 0.53
set aspect_ratio 2.0
set core_margin 1.08
set macro_halo 0.54
set pin_channel 8.1
set pin_layer M5

# Power grid
# The supply pins are cut at the top's M7 pitch, and the pieces overlap by
# more than the top's 0.544 um M7 straps.
set m5_strap_pitch 3.24
set m6_strap_pitch 5.4
set macro_strap_pitch 2.16
set grid_halo 0.27
set pin_segment 10.8
set pin_overlap 1.0

# Routing
set max_routing_layer M6
set routing_adjustment 0.20
set route_iterations 30

# Placement
set place_density 0.62
set place_slew_margin 0

# Spare cells
# Each group holds the mix below and one TIELO and one TIEHI, 3.13 um2 in
# all. Eleven groups come to 34.5 um2, 2% of release 1.2's 1,731 um2 of
# standard cells. The register queries name the units that a change is most
# likely to touch, and each unit's registers are split by place into its
# number of groups.
set spare_mix {
  sdfh  SDFHx1_ASAP7_75t_L  3
  icg   ICGx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 3
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi21 AOI21x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 2
  ao22  AO22x1_ASAP7_75t_R  2
  xor2  XOR2x2_ASAP7_75t_R  1
  and2  AND2x2_ASAP7_75t_R  1
  inv1  INVx1_ASAP7_75t_R   2
  inv2  INVx2_ASAP7_75t_R   1
  buf4  BUFx4f_ASAP7_75t_R  1
}
set spare_units {
  bank    {3 {u_bank* p2_bank_select* p2_addr* p3_addr*}}
  forward {2 {p3_forward_select* u_execute.r_new_select* p3_old_select* p3_new_select*}}
  alu     {6 {u_execute.g_field* r_word* u_execute.r2_word* u_execute.r3_word*}}
}
# A group lands in the nearest 4.32 um bin that it leaves at most 75% full.
set spare_bin 4.32
# Clock gates whose enable holds no reset term in the RTL: every gate of the
# partition has one, so the list is empty (flow/spares.tcl).
set spare_closed_gates {}
# A group's flops take the clocks of the unit's registers within 15 um of it
# (flow/spares.tcl), so that each joins a leaf beside it. Flops on clocks
# whose nearest register lay up to 218 um away spread the top's register
# arrivals at the tree stage from 21 to 82 ps at SS.
set spare_clock_reach 15
# The spare clock gates have their clock input tied low (tie), not taken from
# the nearest gate's clock (gate). Clocked, their extra loads on the root and
# the regrouped hubs cost 31 hold buffers at the partition's tree stage and
# 162 at the top's.
set spare_gate_clock tie
set spare_fill 0.75

# Scan
# The first stage of each synchronizer stays a plain flop.
set synchronizer_first_stage {*u_*_sync.first_stage_reg}
# Chains run gate by gate, and are stitched again leaf by leaf once the tree
# is built, so that a shift link seldom joins two leaves.
set scan_by_gate 1
set chains_by_leaf 1

# Clock tree and repair
set clock_layer M5
set clock_layers M4-$max_routing_layer
set signal_layers M2-$max_routing_layer
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set cts_options {}
set delayed_clocks {}
set partition_trunk 0
set gate_hubs 0
# Each bank macro gets a clock buffer of its own on its gate's output.
set macros_on_gates 1
set delay_buffer BUFx4f_ASAP7_75t_L
set delay_step 16
set balance_branches 0
set setup_margin 40
set hold_margin 10
set route_hold_margin 15
set hold_buffer_percent 20
set slew_margin 40
set cap_margin 30

# Timing views
# Data inputs switch within these edges (ps), as the constraints set them.
set slowest_input_edge 100
set fastest_input_edge 15

# Timing repair on the routed layout
set eco_rounds 10
set eco_paths 200
set eco_repair 1
set eco_hold_margin 5
# Clock leaves are left as the tree builder made them
set clock_leaf_span 0
# Setup margin of the SLVT swaps, which keeps the slack of release 1.1
set eco_setup_margin 10
set eco_slew_margin 10
set repeater_buffer BUFx6f_ASAP7_75t_R
set slvt_limit 30.0

# Reported paths
# P3 runs from the bank macros to the execute stage's read-data register, and
# P4 from the result register through the forward mux and ALUs back to it.
set read_data_register {p3_read_data*}
set result_register {r_word*}
set named_paths {
  P3 {-from {get_cells -filter "ref_name == fakeregfile_128x64" *} -to {get_cells $read_data_register}}
  P4 {-from {get_cells $result_register} -to {get_cells $result_register}}
}
