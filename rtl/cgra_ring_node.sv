module cgra_ring_node import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [RING_WIDTH-1:0] ring_in,
  input  logic ring_in_valid,
  output logic [RING_WIDTH-1:0] ring_out,
  output logic ring_out_valid,
  output logic [RING_WIDTH-1:0] read_address,
  input  logic [RING_WIDTH-1:0] read_data,
  output logic write_enable,
  output logic [RING_WIDTH-1:0] write_address,
  output logic [RING_WIDTH-1:0] write_data
);

  localparam int INDEX_WIDTH = $clog2(INTERNAL_FRAME_BYTES);
  localparam logic [INDEX_WIDTH-1:0] HOP_BYTE = 0;
  localparam logic [INDEX_WIDTH-1:0] OPERATION_BYTE = 1;
  localparam logic [INDEX_WIDTH-1:0] ADDRESS_BYTE = 2;
  localparam logic [INDEX_WIDTH-1:0] DATA_BYTE = 3;

  logic [RING_WIDTH-1:0] entry_data;
  logic entry_valid;
  logic [INDEX_WIDTH-1:0] entry_index;
  logic frame_target;
  logic frame_read;
  logic frame_write;
  logic [RING_WIDTH-1:0] frame_address;
  logic [RING_WIDTH-1:0] read_value;
  logic at_hop;
  logic at_operation;
  logic at_address;
  logic at_data;

  // entry register and byte count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_index <= HOP_BYTE;
    end else begin
      entry_valid <= ring_in_valid;
      entry_index <= entry_valid ? entry_index + INDEX_WIDTH'(1) : HOP_BYTE;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= ring_in;
  end

  assign at_hop = entry_valid && entry_index == HOP_BYTE;
  assign at_operation = entry_valid && entry_index == OPERATION_BYTE;
  assign at_address = entry_valid && entry_index == ADDRESS_BYTE;
  assign at_data = entry_valid && entry_index == DATA_BYTE;

  // frame decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_target <= 1'b0;
      frame_read <= 1'b0;
      frame_write <= 1'b0;
    end else begin
      if (at_hop) begin
        frame_target <= entry_data == '0;
      end
      if (at_operation) begin
        frame_read <= frame_target && entry_data == RING_WIDTH'(OP_READ);
        frame_write <= frame_target && entry_data == RING_WIDTH'(OP_WRITE);
      end
    end
  end

  // The read data is taken with the address byte, so the data byte leaves
  // through one small mux.
  assign read_address = entry_data;

  always_ff @(posedge clk) begin
    if (at_address) begin
      frame_address <= entry_data;
      read_value <= read_data;
    end
  end

  // register write
  assign write_enable = at_data && frame_write;
  assign write_address = frame_address;
  assign write_data = entry_data;

  // ring output
  always_comb begin
    ring_out = entry_data;
    if (entry_index == HOP_BYTE) begin
      ring_out = entry_data - RING_WIDTH'(1);
    end else if (entry_index == DATA_BYTE && frame_read) begin
      ring_out = read_value;
    end
  end

  assign ring_out_valid = entry_valid;

endmodule
