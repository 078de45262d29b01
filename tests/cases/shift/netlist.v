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

module cgra_cluster(clk, test_mode, scan_en, scan_clk_0, scan_clk_1, scan_clk_2, scan_clk_3, scan_clk_4,
    scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input scan_clk_0;
  input scan_clk_1;
  input scan_clk_2;
  input scan_clk_3;
  input scan_clk_4;
  input [4:0] scan_in;
  output [4:0] scan_out;
  wire capture;
  wire [4:0] group_clock;
  wire [3:0] hop;
  wire [3:0] top_out;
  INVx1_ASAP7_75t_R capture_select (.A(scan_en), .Y(capture));
  AO22x1_ASAP7_75t_R group_mux0 (.A1(scan_clk_0), .A2(scan_en), .B1(clk), .B2(capture), .Y(group_clock[0]));
  AO22x1_ASAP7_75t_R group_mux1 (.A1(scan_clk_1), .A2(scan_en), .B1(clk), .B2(capture), .Y(group_clock[1]));
  AO22x1_ASAP7_75t_R group_mux2 (.A1(scan_clk_2), .A2(scan_en), .B1(clk), .B2(capture), .Y(group_clock[2]));
  AO22x1_ASAP7_75t_R group_mux3 (.A1(scan_clk_3), .A2(scan_en), .B1(clk), .B2(capture), .Y(group_clock[3]));
  AO22x1_ASAP7_75t_R group_mux4 (.A1(scan_clk_4), .A2(scan_en), .B1(clk), .B2(capture), .Y(group_clock[4]));
  cgra_tile u_tile_r0c0 (.clk(group_clock[1]), .scan_en(scan_en), .scan_in(scan_in[0]), .scan_out(hop[0]));
  cgra_tile u_tile_r0c1 (.clk(group_clock[2]), .scan_en(scan_en), .scan_in(scan_in[1]), .scan_out(hop[1]));
  cgra_tile u_tile_r0c2 (.clk(group_clock[3]), .scan_en(scan_en), .scan_in(scan_in[2]), .scan_out(hop[2]));
  cgra_tile u_tile_r0c3 (.clk(group_clock[4]), .scan_en(scan_en), .scan_in(scan_in[3]), .scan_out(hop[3]));
  cgra_tile u_tile_r1c0 (.clk(group_clock[1]), .scan_en(scan_en), .scan_in(hop[0]), .scan_out(scan_out[0]));
  cgra_tile u_tile_r1c1 (.clk(group_clock[2]), .scan_en(scan_en), .scan_in(hop[1]), .scan_out(scan_out[1]));
  cgra_tile u_tile_r1c2 (.clk(group_clock[3]), .scan_en(scan_en), .scan_in(1'b0), .scan_out(scan_out[2]));
  cgra_tile u_tile_r1c3 (.clk(group_clock[4]), .scan_en(scan_en), .scan_in(hop[3]), .scan_out(scan_out[3]));
  SDFHx1_ASAP7_75t_R \u_top.flop0  (.CLK(group_clock[0]), .D(scan_in[4]), .SE(scan_en), .SI(scan_in[4]), .QN(top_out[0]));
  SDFHx1_ASAP7_75t_R \u_top.flop1  (.CLK(group_clock[0]), .D(top_out[0]), .SE(scan_en), .SI(top_out[0]), .QN(top_out[1]));
  SDFHx1_ASAP7_75t_R \u_top.flop2  (.CLK(group_clock[0]), .D(top_out[1]), .SE(scan_en), .SI(top_out[1]), .QN(top_out[2]));
  SDFHx1_ASAP7_75t_R \u_top.flop3  (.CLK(group_clock[0]), .D(top_out[2]), .SE(scan_en), .SI(top_out[2]), .QN(top_out[3]));
  assign scan_out[4] = top_out[3];
endmodule
