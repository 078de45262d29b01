module stream_egress import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic clear,
  input  logic enable,
  input  logic [DATA_WIDTH-1:0] token_data,
  input  logic token_valid,
  output logic token_ready,
  output logic [STREAM_WIDTH-1:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic idle,
  output logic [STREAM_LEVEL_WIDTH-1:0] level
);

  logic [STREAM_WIDTH-1:0] word_data;
  logic word_write;
  logic full;
  logic empty;

  stream_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .enable(enable),
    .token_data(token_data),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .word_data(word_data),
    .word_write(word_write),
    .fifo_full(full),
    .idle(idle)
  );

  stream_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .write_data(word_data),
    .write_enable(word_write),
    .read_data(m_axis_tdata),
    .read_enable(m_axis_tvalid && m_axis_tready),
    .full(full),
    .empty(empty),
    .level(level)
  );

  // port_rst_n asserts without waiting for a clock edge, like the ingress port's ready
  assign m_axis_tvalid = !empty && port_rst_n;

endmodule
