module cgra_cluster(clk, data_out);
  input clk;
  output data_out;
  wire strap;
  wire east_to_west;
  wire west_to_east;
  // the fault: both straps are tied high, so the loop through the two tiles stays closed
  TIEHIx1_ASAP7_75t_R u_strap (.H(strap));
  cgra_tile u_tile_r0c0 (.in_bit(east_to_west), .edge_east(strap), .out_bit(west_to_east));
  cgra_tile u_tile_r0c1 (.in_bit(west_to_east), .edge_east(strap), .out_bit(east_to_west));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(west_to_east), .QN(data_out));
endmodule
