module stream_splitter import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic run,
  input  logic enable,
  input  logic [STREAM_WIDTH-1:0] word_data,
  input  logic word_valid,
  output logic word_take,
  output logic [DATA_WIDTH-1:0] token_data,
  output logic token_valid,
  input  logic token_ready,
  output logic idle
);

  logic clear_registered;
  logic run_registered;
  logic [DATA_WIDTH-1:0] upper_half;
  logic holding;
  logic upper_pending;
  logic holding_next;
  logic upper_pending_next;
  logic token_take;
  logic empty_next;

  // clear and run on entry, as the tiles register clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_registered <= 1'b0;
      run_registered <= 1'b0;
    end else begin
      clear_registered <= clear;
      run_registered <= run;
    end
  end

  // word and token handshakes
  assign token_take = token_valid && token_ready;
  assign empty_next = !holding || (token_take && !upper_pending);
  assign word_take = run_registered && !clear_registered && enable && empty_next && word_valid;

  always_comb begin
    holding_next = holding;
    upper_pending_next = upper_pending;
    if (clear_registered) begin
      holding_next = 1'b0;
      upper_pending_next = 1'b0;
    end else if (word_take) begin
      holding_next = 1'b1;
      upper_pending_next = 1'b1;
    end else if (token_take) begin
      holding_next = upper_pending;
      upper_pending_next = 1'b0;
    end
  end

  // token state
  // token_valid equals holding && run_registered && !clear_registered, computed one edge early
  // from the raw inputs so that the tile's input is driven straight from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      upper_pending <= 1'b0;
      token_valid <= 1'b0;
      idle <= 1'b1;
    end else begin
      holding <= holding_next;
      upper_pending <= upper_pending_next;
      token_valid <= holding_next && run && !clear;
      idle <= !holding;
    end
  end

  // halves, low first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_data <= '0;
      upper_half <= '0;
    end else if (word_take) begin
      token_data <= word_data[DATA_WIDTH-1:0];
      upper_half <= word_data[STREAM_WIDTH-1:DATA_WIDTH];
    end else if (token_take && upper_pending) begin
      token_data <= upper_half;
    end
  end

endmodule
