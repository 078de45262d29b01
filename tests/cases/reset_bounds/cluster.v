module cgra_cluster (clk, ring_clk, rst_n, ring_rst_n, s0_axis_tvalid, m0_axis_tvalid);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input s0_axis_tvalid;
  output m0_axis_tvalid;

  wire one;
  wire core_first_n;
  wire core_first;
  wire core_second_n;
  wire core_rst_n;
  wire ring_first_n;
  wire ring_first;
  wire ring_second_n;
  wire valid_next;
  wire valid_n;
  wire valid;

  TIEHIx1_ASAP7_75t_R \u_test_controller.u_tie  (.H(one));

  // core reset synchronizer
  DFFASRHQNx1_ASAP7_75t_R \u_test_controller.u_core_reset_synchronizer.first_stage  (.QN(core_first_n), .CLK(clk),
    .D(one), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_R \u_test_controller.u_core_reset_synchronizer.u_first  (.A(core_first_n), .Y(core_first));
  DFFASRHQNx1_ASAP7_75t_R \u_test_controller.u_core_reset_synchronizer.second_stage  (.QN(core_second_n), .CLK(clk),
    .D(core_first), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_R \u_test_controller.u_core_reset_synchronizer.u_second  (.A(core_second_n), .Y(core_rst_n));

  // ring reset synchronizer
  DFFASRHQNx1_ASAP7_75t_R \u_test_controller.u_ring_reset_synchronizer.first_stage  (.QN(ring_first_n), .CLK(ring_clk),
    .D(one), .RESETN(ring_rst_n), .SETN(one));
  INVx1_ASAP7_75t_R \u_test_controller.u_ring_reset_synchronizer.u_first  (.A(ring_first_n), .Y(ring_first));
  DFFASRHQNx1_ASAP7_75t_R \u_test_controller.u_ring_reset_synchronizer.second_stage  (.QN(ring_second_n),
    .CLK(ring_clk), .D(ring_first), .RESETN(ring_rst_n), .SETN(one));

  // egress valid, gated by the synchronized reset
  AND2x2_ASAP7_75t_R \u_egress_0.u_next  (.A(s0_axis_tvalid), .B(core_rst_n), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_R \u_egress_0.valid  (.QN(valid_n), .CLK(clk), .D(valid_next));
  INVx1_ASAP7_75t_R \u_egress_0.u_valid  (.A(valid_n), .Y(valid));
  AND2x2_ASAP7_75t_R \u_egress_0.u_flag  (.A(valid), .B(core_rst_n), .Y(m0_axis_tvalid));
endmodule
