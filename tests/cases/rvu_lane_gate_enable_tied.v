// Partition netlist with a clock gate's test enable tied low beside a spare gate's
module rvu_lane (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire enable;
  wire high;
  wire low;
  wire gated_clk;
  wire spare_low;
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx2_ASAP7_75t_R u_gate (.CLK(clk), .ENA(high), .SE(low), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L stage0 (.CLK(gated_clk), .D(scan_out[0]), .SE(enable), .SI(scan_in[0]), .QN(scan_out[0]));
  TIELOx1_ASAP7_75t_R spare_bank0_tielo (.L(spare_low));
  ICGx2_ASAP7_75t_R spare_bank0_icg (.CLK(clk), .ENA(spare_low), .SE(spare_low), .GCLK());
endmodule
