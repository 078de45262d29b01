module small (clk, a, y);
  input clk;
  input a;
  output y;

  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(a), .QN(y));
endmodule
