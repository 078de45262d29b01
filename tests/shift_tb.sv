module shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "shift_chains.svh"

  localparam int GROUPS = 5;
  localparam real CLK_PERIOD_NS = 1.176;
  localparam int SHIFT_PERIOD_NS = 10;
  localparam int STAGGER_NS = 2;
  localparam int QUIET_NS = 2 * SHIFT_PERIOD_NS;
  localparam int CAPTURE_NS = 60;
  localparam int EXTRA_CYCLES = 64;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [31:0] s0_axis_tdata = '0;
  logic [31:0] s1_axis_tdata = '0;
  logic s0_axis_tvalid = 1'b0;
  logic s1_axis_tvalid = 1'b0;
  wire s0_axis_tready;
  wire s1_axis_tready;
  wire [31:0] m0_axis_tdata;
  wire [31:0] m1_axis_tdata;
  wire m0_axis_tvalid;
  wire m1_axis_tvalid;
  logic m0_axis_tready = 1'b0;
  logic m1_axis_tready = 1'b0;
  logic [7:0] ring_in = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_valid;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic scan_clk_0 = 1'b0;
  logic scan_clk_1 = 1'b0;
  logic scan_clk_2 = 1'b0;
  logic scan_clk_3 = 1'b0;
  logic scan_clk_4 = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  cgra_cluster dut (.*);

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  int longest = 0;
  int error_count = 0;
  int unknown_count = 0;
  int compared = 0;
  int changed_by_capture = 0;
  bit pattern [CHAINS][$];
  int shifted [CHAINS];
  int unload_start [CHAINS];

  task automatic set_group_clock(int group, logic value);
    case (group)
      0: scan_clk_0 = value;
      1: scan_clk_1 = value;
      2: scan_clk_2 = value;
      3: scan_clk_3 = value;
      4: scan_clk_4 = value;
    endcase
  endtask

  // One shift period. Group g rises at 2g ns and falls 5 ns later, and its chains are sampled and driven 1 ns
  // after the rise.
  task automatic shift_period(bit compare);
    for (int step = 0; step < SHIFT_PERIOD_NS; step++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (step == STAGGER_NS * group) begin
          set_group_clock(group, 1'b1);
        end
        if (step == (STAGGER_NS * group + SHIFT_PERIOD_NS / 2) % SHIFT_PERIOD_NS) begin
          set_group_clock(group, 1'b0);
        end
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step == STAGGER_NS * CHAIN_GROUP[chain]) begin
          sample_and_drive(chain, compare);
        end
      end
    end
  endtask

  task automatic sample_and_drive(int chain, bit compare);
    bit next_bit;
    shifted[chain]++;
    if (compare) begin
      check_chain(chain);
    end else if (shifted[chain] - unload_start[chain] < CHAIN_LENGTH[chain]) begin
      check_unload(chain);
    end
    next_bit = 1'($urandom);
    pattern[chain].push_back(next_bit);
    scan_in[chain] = next_bit;
  endtask

  // Captured data must be known. Without a capture the chain would unload the loaded pattern, so a difference
  // shows that the capture pulses arrived.
  task automatic check_unload(int chain);
    if ($isunknown(scan_out[chain])) begin
      unknown_count++;
      if (unknown_count <= ERROR_LIMIT) begin
        $display("shift: chain %0d unloads X after capture, cycle %0d", chain, shifted[chain] - unload_start[chain]);
      end
    end else if (scan_out[chain] !== (pattern[chain][shifted[chain] - CHAIN_LENGTH[chain]] ^ CHAIN_PARITY[chain])) begin
      changed_by_capture++;
    end
  endtask

  // after k edges the last flop holds the bit driven before edge k - length + 1
  task automatic check_chain(int chain);
    int index;
    logic expected;
    index = shifted[chain] - CHAIN_LENGTH[chain];
    if (index < 0) begin
      return;
    end
    expected = pattern[chain][index] ^ CHAIN_PARITY[chain];
    compared++;
    if (scan_out[chain] !== expected) begin
      error_count++;
      if (error_count <= ERROR_LIMIT) begin
        $display("shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, shifted[chain], scan_out[chain],
          expected);
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      shifted[chain] = 0;
    end

    // reset with the synchronizers bypassed
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(QUIET_NS);

    // load
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].push_back(1'b0);
      scan_in[chain] = 1'b0;
    end
    repeat (longest + EXTRA_CYCLES) shift_period(1'b1);

    // capture: every shift clock low for two periods around each scan_en edge
    #(QUIET_NS);
    scan_en = 1'b0;
    #(CAPTURE_NS);
    scan_en = 1'b1;
    #(QUIET_NS);

    // unload
    for (int chain = 0; chain < CHAINS; chain++) begin
      unload_start[chain] = shifted[chain];
    end
    repeat (longest) shift_period(1'b0);

    if (compared == 0) begin
      $error("shift: FAIL no scan_out bit was compared");
    end else if (changed_by_capture == 0) begin
      $error("shift: FAIL the capture changed no unloaded bit, so no capture pulse arrived");
    end else if (error_count > 0 || unknown_count > 0) begin
      $error("shift: FAIL %0d of %0d shifted bits wrong, %0d unknown after capture", error_count, compared,
        unknown_count);
    end else begin
      $display("shift: pass %0d chains, %0d bits compared, longest chain %0d, no X after capture, %0d bits changed by it",
        CHAINS, compared, longest, changed_by_capture);
    end
    $finish;
  end

endmodule
