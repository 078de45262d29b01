module cgra_tile(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire first_out;
  wire second_out;
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(second_out), .SE(scan_en), .SI(scan_in[0]), .QN(first_out));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(first_out), .SE(scan_en), .SI(first_out), .QN(second_out));
  assign scan_out[0] = second_out;
endmodule
