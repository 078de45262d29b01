module reset_synchronizer import cgra_pkg::*; (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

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

  assign rst_n_out = test_mode ? test_rst_n : second_stage;

endmodule
