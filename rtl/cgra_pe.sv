module cgra_pe
  import cgra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  pe_config_t pe_config,
  input  logic [DATA_WIDTH-1:0] a_data,
  input  logic a_valid,
  output logic a_ready,
  input  logic [DATA_WIDTH-1:0] b_data,
  input  logic b_valid,
  output logic b_ready,
  output logic [DATA_WIDTH-1:0] result_data,
  output logic result_valid,
  input  logic result_ready,
  output logic [DATA_WIDTH-1:0] forward_data,
  output logic forward_valid,
  input  logic forward_ready,
  output logic idle
);

  logic [DATA_WIDTH-1:0] operand_a;
  logic operand_a_valid;
  logic operand_a_occupied;
  logic [DATA_WIDTH-1:0] operand_b;
  logic operand_b_valid;
  logic operand_b_ready;
  logic operand_b_occupied;

  logic fire;
  logic advance;
  logic output_valid;
  logic result_emit;
  logic forward_emit;
  logic [DATA_WIDTH-1:0] result_value;
  logic [DATA_WIDTH-1:0] forward_value;
  logic pipeline_busy;

  logic result_push;
  logic result_space;
  logic result_occupied;
  logic forward_push;
  logic forward_space;
  logic forward_occupied;

  // operand buffers
  elastic_buffer #(.WIDTH(DATA_WIDTH)) u_operand_a (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_data(a_data),
    .in_valid(a_valid),
    .in_ready(a_ready),
    .out_data(operand_a),
    .out_valid(operand_a_valid),
    .out_ready(fire),
    .occupied(operand_a_occupied)
  );

  elastic_buffer #(.WIDTH(DATA_WIDTH)) u_operand_b (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_data(b_data),
    .in_valid(b_valid),
    .in_ready(b_ready),
    .out_data(operand_b),
    .out_valid(operand_b_valid),
    .out_ready(operand_b_ready),
    .occupied(operand_b_occupied)
  );

  // join and pipeline advance
  assign advance = !output_valid
                || ((result_space || !pe_config.result_enable) && (forward_space || !pe_config.forward_enable));
  assign fire = operand_a_valid && (operand_b_valid || pe_config.b_constant) && advance;
  assign operand_b_ready = fire && !pe_config.b_constant;

  pe_datapath u_datapath (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .pe_config(pe_config),
    .fire(fire),
    .advance(advance),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .output_valid(output_valid),
    .result_emit(result_emit),
    .forward_emit(forward_emit),
    .result_value(result_value),
    .forward_value(forward_value),
    .busy(pipeline_busy)
  );

  // output buffers
  assign result_push = result_emit && advance;
  assign forward_push = forward_emit && advance;

  elastic_buffer #(.WIDTH(DATA_WIDTH)) u_result (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_data(result_value),
    .in_valid(result_push),
    .in_ready(result_space),
    .out_data(result_data),
    .out_valid(result_valid),
    .out_ready(result_ready),
    .occupied(result_occupied)
  );

  elastic_buffer #(.WIDTH(DATA_WIDTH)) u_forward (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_data(forward_value),
    .in_valid(forward_push),
    .in_ready(forward_space),
    .out_data(forward_data),
    .out_valid(forward_valid),
    .out_ready(forward_ready),
    .occupied(forward_occupied)
  );

  assign idle = !(operand_a_occupied || operand_b_occupied || pipeline_busy || result_occupied || forward_occupied);

endmodule
