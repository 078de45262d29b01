module elastic_buffer
  import cgra_pkg::*;
#(
  parameter int WIDTH = DATA_WIDTH
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic [WIDTH-1:0] in_data,
  input  logic in_valid,
  output logic in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic out_valid,
  input  logic out_ready,
  output logic occupied
);

  logic head_valid;
  logic spare_valid;
  logic head_next;
  logic spare_next;
  logic ready_register;
  logic valid_register;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] spare_data;
  logic push;
  logic pop;
  logic head_load;
  logic spare_load;

  // The ports have their own copies of the entry flags, because the flags
  // drive every data enable and the ports feed the crossbar's late paths.
  // Clear acts on the flags alone: a token moved during a clear is emptied on
  // the same edge in every unit, so the ports need no clear gate.
  assign in_ready = ready_register;
  assign out_valid = valid_register;
  assign out_data = head_data;
  assign occupied = head_valid;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign head_load = pop || !head_valid;
  assign spare_load = head_valid && !spare_valid && !pop;

  // entry flags
  always_comb begin
    head_next = head_valid;
    if (head_load)
      head_next = spare_valid || push;
    spare_next = spare_valid;
    if (pop)
      spare_next = 1'b0;
    else if (head_valid && push)
      spare_next = 1'b1;
  end

  // ready stays low through reset and rises one cycle after it
  always_ff @(posedge clk)
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      valid_register <= 1'b0;
      ready_register <= 1'b0;
    end else if (clear) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      valid_register <= 1'b0;
      ready_register <= 1'b1;
    end else begin
      head_valid <= head_next;
      spare_valid <= spare_next;
      valid_register <= head_next;
      ready_register <= !spare_next;
    end

  // entry data
  always_ff @(posedge clk) begin
    if (head_load)
      head_data <= spare_valid ? spare_data : in_data;
    if (spare_load)
      spare_data <= in_data;
  end

endmodule
