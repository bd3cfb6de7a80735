// Top netlist of four partitions and one spare group, whose flop takes the
// clock of a gate that reset leaves unknown: its enable comes from a flop
// that holds its own state
module rvu_top (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  wire enable;
  wire high;
  wire gated_clk;
  wire low;
  wire closed_clk;
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  TIEHIx1_ASAP7_75t_R tie (.H(high));
  ICGx2_ASAP7_75t_R u_gate (.CLK(clk), .ENA(high), .SE(enable), .GCLK(gated_clk));
  ICGx2_ASAP7_75t_R u_closed_gate (.CLK(clk), .ENA(scan_out), .SE(enable), .GCLK(closed_clk));
  SDFHx1_ASAP7_75t_L held (.CLK(gated_clk), .D(scan_out), .SE(enable), .SI(scan_in), .QN(scan_out));
  rvu_lane u_lane0 (.clk(clk), .scan_en(enable), .scan_in(4'b0000), .scan_out());
  rvu_lane u_lane1 (.clk(clk), .scan_en(enable), .scan_in(4'b0000), .scan_out());
  rvu_lane u_lane2 (.clk(clk), .scan_en(enable), .scan_in(4'b0000), .scan_out());
  rvu_lane u_lane3 (.clk(clk), .scan_en(enable), .scan_in(4'b0000), .scan_out());
  TIELOx1_ASAP7_75t_R spare_gather1_tielo (.L(low));
  TIEHIx1_ASAP7_75t_R spare_gather1_tiehi (.H());
  NOR2x1_ASAP7_75t_R spare_gather1_nor2_0 (.A(low), .B(low), .Y());
  ICGx2_ASAP7_75t_R spare_gather1_icg (.CLK(clk), .ENA(low), .SE(low), .GCLK());
  SDFHx1_ASAP7_75t_L spare_gather1_sdfh_0 (.CLK(closed_clk), .D(low), .SE(enable), .SI(low), .QN());
endmodule
