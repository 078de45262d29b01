module ring_controller import cgra_pkg::*; (
  input  logic ring_domain_clk,
  input  logic ring_rst_n,
  input  logic core_reset_ring_n,
  input  logic [RING_WIDTH-1:0] ring_in,
  input  logic ring_in_valid,
  output logic [RING_WIDTH-1:0] ring_out,
  output logic ring_out_valid,
  input  logic clk,
  input  logic rst_n,
  output logic [RING_WIDTH-1:0] cfg_out,
  output logic cfg_out_valid,
  input  logic [RING_WIDTH-1:0] cfg_in,
  input  logic cfg_in_valid,
  output logic clear,
  output logic run,
  output logic [3:0] stream_enable,
  input  logic [7:0] tile_idle,
  input  logic [1:0] splitter_idle,
  input  logic [1:0] packer_idle,
  input  logic [3:0][4:0] fifo_level
);

  logic request;
  logic [RING_WIDTH-1:0] request_node;
  logic [1:0] request_operation;
  logic [RING_WIDTH-1:0] request_address;
  logic [RING_WIDTH-1:0] request_data;
  logic acknowledge;
  logic core_active;
  logic reply_refused;
  logic [RING_WIDTH-1:0] reply_data;

  ring_side u_ring_side (
    .clk(ring_domain_clk),
    .rst_n(ring_rst_n),
    .core_reset_n(core_reset_ring_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .request(request),
    .request_node(request_node),
    .request_operation(request_operation),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .core_active(core_active),
    .reply_refused(reply_refused),
    .reply_data(reply_data)
  );

  ring_core u_ring_core (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .request_node(request_node),
    .request_operation(request_operation),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .core_active(core_active),
    .reply_refused(reply_refused),
    .reply_data(reply_data),
    .cfg_out(cfg_out),
    .cfg_out_valid(cfg_out_valid),
    .cfg_in(cfg_in),
    .cfg_in_valid(cfg_in_valid),
    .clear(clear),
    .run(run),
    .stream_enable(stream_enable),
    .tile_idle(tile_idle),
    .splitter_idle(splitter_idle),
    .packer_idle(packer_idle),
    .fifo_level(fifo_level)
  );

endmodule
