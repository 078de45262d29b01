module cgra_tile(clk, in_bit, out_bit);
  input clk;
  input in_bit;
  output out_bit;
  wire first;
  wire second;
  wire third;
  INVx1_ASAP7_75t_SL u_first (.A(in_bit), .Y(first));
  INVx1_ASAP7_75t_SL u_second (.A(first), .Y(second));
  BUFx2_ASAP7_75t_SL u_third (.A(second), .Y(third));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(third), .QN(out_bit));
endmodule
