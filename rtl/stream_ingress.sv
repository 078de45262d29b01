module stream_ingress import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic [STREAM_WIDTH-1:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic clear,
  input  logic run,
  input  logic enable,
  output logic [DATA_WIDTH-1:0] token_data,
  output logic token_valid,
  input  logic token_ready,
  output logic idle,
  output logic [STREAM_LEVEL_WIDTH-1:0] level
);

  logic [STREAM_WIDTH-1:0] word_data;
  logic word_take;
  logic full;
  logic empty;

  // port_rst_n asserts without waiting for a clock edge, so no word is taken in the cycle in which
  // the reset reaches the port but not yet the FIFO
  assign s_axis_tready = !full && rst_n && port_rst_n;

  stream_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .write_data(s_axis_tdata),
    .write_enable(s_axis_tvalid && s_axis_tready),
    .read_data(word_data),
    .read_enable(word_take),
    .full(full),
    .empty(empty),
    .level(level)
  );

  stream_splitter u_splitter (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .run(run),
    .enable(enable),
    .word_data(word_data),
    .word_valid(!empty),
    .word_take(word_take),
    .token_data(token_data),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .idle(idle)
  );

endmodule
