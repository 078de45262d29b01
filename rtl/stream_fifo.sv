module stream_fifo import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [STREAM_WIDTH-1:0] write_data,
  input  logic write_enable,
  output logic [STREAM_WIDTH-1:0] read_data,
  input  logic read_enable,
  output logic full,
  output logic empty,
  output logic [STREAM_LEVEL_WIDTH-1:0] level
);

  logic [STREAM_FIFO_DEPTH-1:0][STREAM_WIDTH-1:0] storage;
  logic [STREAM_POINTER_WIDTH-1:0] write_pointer;
  logic [STREAM_POINTER_WIDTH-1:0] read_pointer;
  logic push;
  logic pop;
  logic [STREAM_LEVEL_WIDTH-1:0] level_up;
  logic [STREAM_LEVEL_WIDTH-1:0] level_down;

  assign push = write_enable && !full;
  assign pop = read_enable && !empty;
  assign level_up = level + 1'b1;
  assign level_down = level - 1'b1;

  // storage, not reset
  // the free slot under the write pointer takes the input in every cycle that the FIFO is not full,
  // so the slot enables come from flops alone and write_enable only moves the pointer
  always_ff @(posedge clk) begin
    if (!full) begin
      storage[write_pointer] <= write_data;
    end
  end

  assign read_data = storage[read_pointer];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // level and flags
  // the flags compare the registered level, so push and pop only select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      full <= 1'b0;
      empty <= 1'b1;
    end else if (push && !pop) begin
      level <= level_up;
      full <= level == STREAM_LEVEL_WIDTH'(STREAM_FIFO_DEPTH - 1);
      empty <= 1'b0;
    end else if (pop && !push) begin
      level <= level_down;
      full <= 1'b0;
      empty <= level == STREAM_LEVEL_WIDTH'(1);
    end
  end

endmodule
