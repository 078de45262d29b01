module clock_mux import cgra_pkg::*; (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // kit cells by name, so that the constraints can hold u_invert/A by case analysis
  INVx1_ASAP7_75t_R u_invert (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .A1(clk1),
    .A2(select),
    .B1(clk0),
    .B2(select_n),
    .Y(clk_out)
  );

endmodule
