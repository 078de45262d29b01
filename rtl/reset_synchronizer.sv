module reset_synchronizer import cgra_pkg::*; (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;
  logic test_mode_n;

  // Asynchronous clear, so that the domain enters reset even while its clock is stopped.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // bypass mux
  // Kit cells by name, so that case analysis on test_mode cuts the raw reset in
  // functional mode; synthesis would otherwise fold the mux into the logic
  // that the reset feeds.
  INVx1_ASAP7_75t_R u_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_rst_n),
    .A2(test_mode),
    .B1(second_stage),
    .B2(test_mode_n),
    .Y(rst_n_out)
  );

endmodule
