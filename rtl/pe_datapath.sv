module pe_datapath
  import cgra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  pe_config_t pe_config,
  input  logic fire,
  input  logic advance,
  input  logic [DATA_WIDTH-1:0] operand_a,
  input  logic [DATA_WIDTH-1:0] operand_b,
  output logic output_valid,
  output logic result_emit,
  output logic forward_emit,
  output logic [DATA_WIDTH-1:0] result_value,
  output logic [DATA_WIDTH-1:0] forward_value,
  output logic busy
);

  logic is_add;
  logic is_subtract;
  logic is_multiply;
  logic is_tap;
  logic is_accumulate;
  logic uses_shift;
  logic [SHIFT_WIDTH-1:0] addend_shift;
  logic [SHIFT_WIDTH-1:0] shift_amount;

  logic [DATA_WIDTH-1:0] b_value;
  logic [DATA_WIDTH-1:0] multiplicand;
  logic [DATA_WIDTH-1:0] addend_operand;

  logic [7:0] firing_count;
  logic fire_last;
  logic [DATA_WIDTH-1:0] delay;

  logic stage_1_valid;
  logic stage_1_last;
  logic [PRODUCT_WIDTH-1:0] stage_1_product;
  logic [DATA_WIDTH-1:0] stage_1_addend;
  logic [DATA_WIDTH-1:0] stage_1_forward;

  logic [ACC_WIDTH-1:0] accumulator;
  logic [PE_SUM_WIDTH-1:0] addend;
  logic [PE_SUM_WIDTH-1:0] third_term;
  logic [PE_SUM_WIDTH-1:0] total;

  logic stage_2_valid;
  logic stage_2_emit;
  logic [PE_SUM_WIDTH-1:0] stage_2_total;
  logic [DATA_WIDTH-1:0] stage_2_forward;

  logic [PE_SUM_WIDTH-1:0] scaled_input;
  logic [PE_SUM_WIDTH-1:0] scaled;
  logic overflow;
  logic [DATA_WIDTH-1:0] saturated;

  logic stage_3_valid;
  logic stage_3_emit;
  logic [DATA_WIDTH-1:0] stage_3_result;
  logic [DATA_WIDTH-1:0] stage_3_forward;

  // operation decode, codes 6 and 7 act as pass
  always_comb begin
    is_add = 1'b0;
    is_subtract = 1'b0;
    is_multiply = 1'b0;
    is_tap = 1'b0;
    is_accumulate = 1'b0;
    case (pe_config.operation)
      PE_OP_ADD: is_add = 1'b1;
      PE_OP_SUB: is_subtract = 1'b1;
      PE_OP_MUL: is_multiply = 1'b1;
      PE_OP_TAP: is_tap = 1'b1;
      PE_OP_MAC: is_accumulate = 1'b1;
      default: ;
    endcase
  end

  assign uses_shift = is_multiply || is_tap || is_accumulate;
  assign addend_shift = is_tap ? pe_config.shift : '0;
  assign shift_amount = uses_shift ? pe_config.shift : '0;

  // Every operation is A x multiplicand + addend, shifted right and saturated.
  // Pass, add and subtract multiply A by one. A tap adds B << shift before the
  // common shift right, which equals B + (product >>> shift) exactly.
  assign b_value = pe_config.b_constant ? pe_config.constant : operand_b;

  always_comb begin
    if (!uses_shift)
      multiplicand = DATA_WIDTH'(1);
    else if (is_tap || pe_config.coefficient_select)
      multiplicand = pe_config.coefficient;
    else
      multiplicand = b_value;
  end

  // subtract adds ~B and a carry in
  assign addend_operand = is_subtract ? ~b_value : b_value;

  // firing count and delay register
  assign fire_last = firing_count == pe_config.count - 8'd1;

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      firing_count <= '0;
      delay <= '0;
    end else if (fire) begin
      delay <= operand_a;
      if (is_accumulate)
        firing_count <= fire_last ? '0 : firing_count + 8'd1;
    end

  // stage 1: product
  always_ff @(posedge clk)
    if (!rst_n || clear)
      stage_1_valid <= 1'b0;
    else if (advance)
      stage_1_valid <= fire;

  always_ff @(posedge clk)
    if (fire) begin
      stage_1_last <= fire_last;
      stage_1_product <= signed'(operand_a) * signed'(multiplicand);
      stage_1_addend <= addend_operand;
      stage_1_forward <= delay;
    end

  // stage 2: addend or accumulator
  always_comb begin
    addend = '0;
    if (is_add || is_subtract || is_tap)
      addend = PE_SUM_WIDTH'(signed'(stage_1_addend)) << addend_shift;
  end

  assign third_term = is_accumulate ? PE_SUM_WIDTH'(signed'(accumulator)) : addend;
  assign total = PE_SUM_WIDTH'(signed'(stage_1_product)) + third_term + PE_SUM_WIDTH'(is_subtract);

  always_ff @(posedge clk)
    if (!rst_n || clear)
      accumulator <= '0;
    else if (advance && stage_1_valid && is_accumulate)
      accumulator <= stage_1_last ? '0 : total[ACC_WIDTH-1:0];

  always_ff @(posedge clk)
    if (!rst_n || clear)
      stage_2_valid <= 1'b0;
    else if (advance)
      stage_2_valid <= stage_1_valid;

  always_ff @(posedge clk)
    if (advance && stage_1_valid) begin
      stage_2_emit <= stage_1_last || !is_accumulate;
      stage_2_total <= total;
      stage_2_forward <= stage_1_forward;
    end

  // stage 3: shift and saturate
  assign scaled_input = is_accumulate ? PE_SUM_WIDTH'(signed'(stage_2_total[ACC_WIDTH-1:0])) : stage_2_total;
  assign scaled = signed'(scaled_input) >>> shift_amount;
  assign overflow = scaled[PE_SUM_WIDTH-1:DATA_WIDTH-1] != {(PE_SUM_WIDTH-DATA_WIDTH+1){scaled[PE_SUM_WIDTH-1]}};
  assign saturated = overflow ? {scaled[PE_SUM_WIDTH-1], {(DATA_WIDTH-1){!scaled[PE_SUM_WIDTH-1]}}} : scaled[DATA_WIDTH-1:0];

  always_ff @(posedge clk)
    if (!rst_n || clear)
      stage_3_valid <= 1'b0;
    else if (advance)
      stage_3_valid <= stage_2_valid;

  always_ff @(posedge clk)
    if (advance && stage_2_valid) begin
      stage_3_emit <= stage_2_emit;
      stage_3_result <= saturated;
      stage_3_forward <= stage_2_forward;
    end

  assign output_valid = stage_3_valid;
  assign result_emit = stage_3_valid && stage_3_emit && pe_config.result_enable;
  assign forward_emit = stage_3_valid && stage_3_emit && pe_config.forward_enable;
  assign result_value = stage_3_result;
  assign forward_value = stage_3_forward;
  assign busy = stage_1_valid || stage_2_valid || stage_3_valid;

endmodule
