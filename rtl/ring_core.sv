module ring_core import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic [RING_WIDTH-1:0] request_node,
  input  logic [1:0] request_operation,
  input  logic [RING_WIDTH-1:0] request_address,
  input  logic [RING_WIDTH-1:0] request_data,
  output logic acknowledge,
  output logic core_active,
  output logic reply_refused,
  output logic [RING_WIDTH-1:0] reply_data,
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

  localparam int CLEAR_COUNT_WIDTH = $clog2(CLEAR_CYCLES + 1);
  localparam int INDEX_WIDTH = $clog2(INTERNAL_FRAME_BYTES);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(INTERNAL_FRAME_BYTES - 1);
  localparam logic [RING_WIDTH-1:0] LAST_NODE = RING_WIDTH'(RING_NODES - 1);

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECIDE,
    CORE_CLEAR,
    CORE_SEND,
    CORE_WAIT,
    CORE_REPLY
  } core_state_t;

  core_state_t state;
  core_state_t decision_state;
  logic decision_refused;

  logic request_sync;
  logic request_previous;
  logic request_rise;

  logic [RING_WIDTH-1:0] node;
  logic [1:0] operation;
  logic [RING_WIDTH-1:0] address;
  logic [RING_WIDTH-1:0] data;

  logic [1:0] idle_history;
  logic array_idle;
  logic writable;
  logic is_read;
  logic is_write;
  logic tile_access;
  logic control_write;
  logic stream_write;
  logic stop;

  logic [CLEAR_COUNT_WIDTH-1:0] clear_count;
  logic [INDEX_WIDTH-1:0] byte_index;
  logic [INTERNAL_FRAME_BYTES-1:0][RING_WIDTH-1:0] frame;
  logic [RING_WIDTH-1:0] frame_byte;
  logic [RING_WIDTH-1:0] cfg_in_data;
  logic cfg_in_data_valid;
  logic [RING_WIDTH-1:0] register_data;
  logic [6:0] status_bits;

  // The request synchronizer has no reset, so a request still high from before a core reset reads high at once
  // and is not taken as a new rising edge; the ring side drops it during the reset.
  synchronizer #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_sync;
    end
  end

  assign request_rise = request_sync && !request_previous;

  // A request rises only while the core side is idle, because the ring side waits for active to fall first.
  always_ff @(posedge clk) begin
    if (request_rise) begin
      node <= request_node;
      operation <= request_operation;
      address <= request_address;
      data <= request_data;
    end
  end

  // array idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_history <= '0;
    end else begin
      idle_history <= {idle_history[0], &tile_idle && &splitter_idle && &packer_idle};
    end
  end

  assign array_idle = &idle_history && !clear;
  assign writable = !run && array_idle;

  // decision
  assign is_read = operation == OP_READ;
  assign is_write = operation == OP_WRITE;
  assign tile_access = node != '0 && (is_read || is_write);
  assign control_write = is_write && node == '0 && address == CONTROL_ADDRESS;
  assign stream_write = is_write && node == '0 && address == STREAM_ADDRESS;
  assign stop = control_write && data[1:0] == 2'b00;

  always_comb begin
    decision_state = CORE_REPLY;
    decision_refused = 1'b0;
    if (node > LAST_NODE) begin
      decision_refused = 1'b1;
    end else if (tile_access) begin
      if (is_write && !writable) begin
        decision_refused = 1'b1;
      end else begin
        decision_state = CORE_SEND;
      end
    end else if (control_write) begin
      if (data[1] && (data[0] || run)) begin
        decision_refused = 1'b1;
      end else if (data[1]) begin
        decision_state = CORE_CLEAR;
      end else if (data[0] && !run && array_idle) begin
        decision_state = CORE_CLEAR;
      end else if (data[0] && !run) begin
        decision_refused = 1'b1;
      end
    end else if (stream_write && !writable) begin
      decision_refused = 1'b1;
    end
  end

  // node 0 registers
  assign status_bits = {
    fifo_level[3] == '0,
    fifo_level[2] == '0,
    fifo_level[1] == '0,
    fifo_level[0] == '0,
    clear,
    array_idle,
    run
  };

  always_comb begin
    register_data = '0;
    if (address == CONTROL_ADDRESS) begin
      register_data = {7'b0, run};
    end else if (address == STATUS_ADDRESS) begin
      register_data = {1'b0, status_bits};
    end else if (address == STREAM_ADDRESS) begin
      register_data = {4'b0, stream_enable};
    end else if (address == IDENTITY_ADDRESS) begin
      register_data = {4'(PE_COUNT), IDENTITY_REVISION};
    end else if (address[RING_WIDTH-1:2] == LEVEL_BASE_ADDRESS[RING_WIDTH-1:2]) begin
      register_data = {3'b0, fifo_level[address[1:0]]};
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CORE_IDLE;
      core_active <= 1'b0;
      acknowledge <= 1'b0;
      reply_refused <= 1'b0;
      reply_data <= '0;
      clear <= 1'b0;
      run <= 1'b0;
      stream_enable <= '1;
      clear_count <= '0;
      byte_index <= '0;
    end else begin
      case (state)
        CORE_DECIDE: begin
          state <= decision_state;
          reply_refused <= decision_refused;
          reply_data <= register_data;
          acknowledge <= decision_state == CORE_REPLY;
          clear <= decision_state == CORE_CLEAR;
          clear_count <= CLEAR_COUNT_WIDTH'(CLEAR_CYCLES - 1);
          byte_index <= '0;
          if (stop) begin
            run <= 1'b0;
          end
          if (stream_write && writable) begin
            stream_enable <= data[3:0];
          end
        end

        // run is set at the edge where clear falls
        CORE_CLEAR: begin
          if (clear_count == '0) begin
            state <= CORE_REPLY;
            acknowledge <= 1'b1;
            clear <= 1'b0;
            run <= data[0];
          end else begin
            clear_count <= clear_count - 1'b1;
          end
        end

        CORE_SEND: begin
          byte_index <= byte_index + 1'b1;
          if (byte_index == LAST_INDEX) begin
            state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (cfg_in_data_valid) begin
            byte_index <= byte_index + 1'b1;
            if (byte_index == LAST_INDEX) begin
              state <= CORE_REPLY;
              acknowledge <= 1'b1;
              reply_data <= cfg_in_data;
            end
          end
        end

        CORE_REPLY: begin
          if (!request_sync) begin
            state <= CORE_IDLE;
            acknowledge <= 1'b0;
            core_active <= 1'b0;
          end
        end

        // idle
        default: begin
          if (request_rise) begin
            state <= CORE_DECIDE;
            core_active <= 1'b1;
          end
        end
      endcase
    end
  end

  // internal ring master
  assign frame = {data, address, {6'b0, operation}, node - 1'b1};
  assign frame_byte = frame[byte_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out <= '0;
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= state == CORE_SEND;
      if (state == CORE_SEND) begin
        cfg_out <= frame_byte;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_in_data <= '0;
      cfg_in_data_valid <= 1'b0;
    end else begin
      cfg_in_data <= cfg_in;
      cfg_in_data_valid <= cfg_in_valid;
    end
  end

endmodule
