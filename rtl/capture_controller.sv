module capture_controller import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic capture_enable
);

  logic scan_en_synchronized;
  logic armed;
  logic [CAPTURE_COUNT_WIDTH-1:0] count;
  logic last_count;

  synchronizer #(
    .WIDTH(1)
  ) u_scan_en_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .d(scan_en),
    .q(scan_en_synchronized)
  );

  assign last_count = count == CAPTURE_COUNT_WIDTH'(CAPTURE_WAIT_CYCLES - 1);

  // arm during shift, count the cycles after its end, then open the gate for two clk cycles
  always_ff @(posedge clk) begin
    if (!rst_n || !test_mode) begin
      armed <= 1'b0;
      capture_enable <= 1'b0;
      count <= '0;
    end else if (scan_en_synchronized) begin
      armed <= 1'b1;
      capture_enable <= 1'b0;
      count <= '0;
    end else if (armed) begin
      if (last_count) begin
        armed <= 1'b0;
        capture_enable <= 1'b1;
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end else if (capture_enable) begin
      if (count[0]) begin
        capture_enable <= 1'b0;
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

endmodule
