module ring_side import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset_n,
  input  logic [RING_WIDTH-1:0] ring_in,
  input  logic ring_in_valid,
  output logic [RING_WIDTH-1:0] ring_out,
  output logic ring_out_valid,
  output logic request,
  output logic [RING_WIDTH-1:0] request_node,
  output logic [1:0] request_operation,
  output logic [RING_WIDTH-1:0] request_address,
  output logic [RING_WIDTH-1:0] request_data,
  input  logic acknowledge,
  input  logic core_active,
  input  logic reply_refused,
  input  logic [RING_WIDTH-1:0] reply_data
);

  localparam int LAST_BYTE = EXTERNAL_FRAME_BYTES - 1;
  localparam int COUNT_WIDTH = $clog2(EXTERNAL_FRAME_BYTES);
  localparam int AGE_WIDTH = $clog2(RING_LATENCY);

  // stages that hold the first four bytes while the last byte is on ring_in
  localparam int HOP_STAGE = LAST_BYTE - 1;
  localparam int COMMAND_STAGE = LAST_BYTE - 2;
  localparam int NODE_STAGE = LAST_BYTE - 3;
  localparam int ADDRESS_STAGE = LAST_BYTE - 4;

  // the reply can be written until byte 1 of its slot enters the last stage
  localparam logic [AGE_WIDTH-1:0] LAST_REPLY_AGE = AGE_WIDTH'(RING_LATENCY - COMMAND_STAGE - 3);

  logic [RING_WIDTH-1:0] line_data [RING_LATENCY];
  logic line_valid [RING_LATENCY];
  logic [COUNT_WIDTH-1:0] byte_count;

  logic acknowledge_sync;
  logic core_active_sync;

  logic [RING_WIDTH-1:0] hop;
  logic response;
  logic [1:0] operation;
  logic frame_end;
  logic for_cluster;
  logic forward;
  logic handshake_idle;
  logic request_start;
  logic [RING_WIDTH-1:0] hop_out;
  logic [RING_WIDTH-1:0] command_out;

  logic slot_pending;
  logic [AGE_WIDTH-1:0] slot_age;
  logic slot_resolve;
  logic [1:0] slot_status;
  logic slot_read_data;
  logic [RING_WIDTH-1:0] slot_command;

  // Left out of reset, so that after a ring reset the ring side sees at once that the core side is still busy.
  synchronizer #(
    .WIDTH(2)
  ) u_handshake_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d({acknowledge, core_active}),
    .q({acknowledge_sync, core_active_sync})
  );

  // byte counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_count <= '0;
    end else if (!ring_in_valid || byte_count == COUNT_WIDTH'(LAST_BYTE)) begin
      byte_count <= '0;
    end else begin
      byte_count <= byte_count + 1'b1;
    end
  end

  // frame decode on the last byte
  assign hop = line_data[HOP_STAGE];
  assign response = line_data[COMMAND_STAGE][7];
  assign operation = line_data[COMMAND_STAGE][1:0];
  assign frame_end = ring_in_valid && byte_count == COUNT_WIDTH'(LAST_BYTE);
  assign for_cluster = frame_end && !response && hop == '0;
  assign forward = frame_end && !response && hop != '0;
  assign handshake_idle = !request && !acknowledge_sync && !core_active_sync;
  assign request_start = for_cluster && handshake_idle && core_reset_n;

  always_comb begin
    hop_out = hop;
    if (forward) begin
      hop_out = hop - 1'b1;
    end else if (for_cluster) begin
      hop_out = '0;
    end
  end

  // a taken request leaves as late unless its reply arrives in time
  always_comb begin
    command_out = line_data[COMMAND_STAGE];
    if (request_start) begin
      command_out = {1'b1, 1'b0, STATUS_LATE, 2'b00, operation};
    end else if (for_cluster) begin
      command_out = {1'b1, 1'b0, STATUS_BUSY, 2'b00, operation};
    end
  end

  // reply into the slot
  assign slot_resolve = slot_pending && (!core_reset_n || (request && acknowledge_sync));
  assign slot_read_data = slot_status == STATUS_OK && request_operation == OP_READ;
  assign slot_command = {1'b1, 1'b0, slot_status, 2'b00, request_operation};

  always_comb begin
    slot_status = STATUS_OK;
    if (!core_reset_n) begin
      slot_status = STATUS_BUSY;
    end else if (reply_refused) begin
      slot_status = STATUS_REFUSED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pending <= 1'b0;
      slot_age <= '0;
    end else if (request_start) begin
      slot_pending <= 1'b1;
      slot_age <= '0;
    end else if (slot_pending) begin
      if (slot_resolve || slot_age == LAST_REPLY_AGE) begin
        slot_pending <= 1'b0;
      end
      slot_age <= slot_age + 1'b1;
    end
  end

  // delay line
  // Byte 1 of the slot moves into stage COMMAND_STAGE + 2 + age at this edge, and the last byte into stage age + 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RING_LATENCY; stage++) begin
        line_data[stage] <= '0;
        line_valid[stage] <= 1'b0;
      end
    end else begin
      line_data[0] <= ring_in;
      line_valid[0] <= ring_in_valid;
      for (int stage = 1; stage < RING_LATENCY; stage++) begin
        line_valid[stage] <= line_valid[stage - 1];
        line_data[stage] <= line_data[stage - 1];
        if (stage == HOP_STAGE + 1) begin
          line_data[stage] <= hop_out;
        end
        if (stage == COMMAND_STAGE + 1) begin
          line_data[stage] <= command_out;
        end
        if (slot_resolve && stage == int'(slot_age) + COMMAND_STAGE + 2) begin
          line_data[stage] <= slot_command;
        end
        if (slot_resolve && slot_read_data && stage == int'(slot_age) + 1) begin
          line_data[stage] <= reply_data;
        end
      end
    end
  end

  assign ring_out = line_data[RING_LATENCY - 1];
  assign ring_out_valid = line_valid[RING_LATENCY - 1];

  // handshake, ring side
  // A new request starts only with request, acknowledge and active all low, so the core side is idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (acknowledge_sync || !core_reset_n) begin
      request <= 1'b0;
    end
  end

  // request fields, held from request rise until the core side is idle again
  always_ff @(posedge clk) begin
    if (request_start) begin
      request_node <= line_data[NODE_STAGE];
      request_operation <= operation;
      request_address <= line_data[ADDRESS_STAGE];
      request_data <= ring_in;
    end
  end

endmodule
