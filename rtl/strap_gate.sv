module strap_gate import cgra_pkg::*; (
  input  logic strap,
  input  logic signal_in,
  output logic signal_out
);

  // A kit cell by name, so that a tied strap gives a constant output net. Synthesis would otherwise merge the strap
  // into compound gates with live signals, and the arc would stay in the netlist.
  AND2x2_ASAP7_75t_R u_cell (
    .A(signal_in),
    .B(strap),
    .Y(signal_out)
  );

endmodule
