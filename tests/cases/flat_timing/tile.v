module cgra_tile(in_bit, edge_east, out_bit);
  input in_bit;
  input edge_east;
  output out_bit;
  AND2x2_ASAP7_75t_R u_gate (.A(in_bit), .B(edge_east), .Y(out_bit));
endmodule
