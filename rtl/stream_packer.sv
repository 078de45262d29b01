module stream_packer import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic enable,
  input  logic [DATA_WIDTH-1:0] token_data,
  input  logic token_valid,
  output logic token_ready,
  output logic [STREAM_WIDTH-1:0] word_data,
  output logic word_write,
  input  logic fifo_full,
  output logic idle
);

  logic clear_registered;
  logic permit;
  logic [DATA_WIDTH-1:0] lower_half;
  logic lower_valid;
  logic flush_pending;
  logic flushing;
  logic flush_write;
  logic token_take;
  logic lower_valid_next;
  logic flush_pending_next;

  // clear on entry, as the tiles register it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_registered <= 1'b0;
    end else begin
      clear_registered <= clear;
    end
  end

  // ready is one gate after flops, because the tile's east output budget is tight
  assign token_ready = permit && (!lower_valid || !fifo_full);
  assign token_take = token_valid && token_ready;

  // flush a held lower half with a zero upper half
  assign flushing = clear_registered || flush_pending;
  assign flush_write = flushing && lower_valid && !fifo_full;

  // word to the FIFO
  assign word_write = (token_take && lower_valid) || flush_write;
  assign word_data = {flushing ? DATA_WIDTH'(0) : token_data, lower_half};

  always_comb begin
    lower_valid_next = lower_valid;
    flush_pending_next = 1'b0;
    if (flushing) begin
      lower_valid_next = lower_valid && fifo_full;
      flush_pending_next = lower_valid && fifo_full;
    end else if (token_take) begin
      lower_valid_next = !lower_valid;
    end
  end

  // pairing state
  // permit equals !clear_registered && !flush_pending and the last cycle's enable, computed one edge
  // early from the raw clear like the splitter's token_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_valid <= 1'b0;
      flush_pending <= 1'b0;
      permit <= 1'b0;
      idle <= 1'b1;
    end else begin
      lower_valid <= lower_valid_next;
      flush_pending <= flush_pending_next;
      permit <= !clear && enable && !flush_pending_next;
      idle <= !lower_valid;
    end
  end

  // lower half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_half <= '0;
    end else if (token_take && !lower_valid) begin
      lower_half <= token_data;
    end
  end

endmodule
