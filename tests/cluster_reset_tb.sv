module cluster_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cgra_pkg::*;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int SETTLE_RING_CYCLES = 4;
  localparam int WATCHED_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [STREAM_WIDTH-1:0] s0_axis_tdata = 32'h1234_5678;
  logic [STREAM_WIDTH-1:0] s1_axis_tdata = 32'h9abc_def0;
  logic s0_axis_tvalid = 1'b0;
  logic s1_axis_tvalid = 1'b0;
  wire s0_axis_tready;
  wire s1_axis_tready;
  wire [STREAM_WIDTH-1:0] m0_axis_tdata;
  wire [STREAM_WIDTH-1:0] m1_axis_tdata;
  wire m0_axis_tvalid;
  wire m1_axis_tvalid;
  logic m0_axis_tready = 1'b1;
  logic m1_axis_tready = 1'b1;
  logic [RING_WIDTH-1:0] ring_in = '0;
  logic ring_in_valid = 1'b0;
  wire [RING_WIDTH-1:0] ring_out;
  wire ring_out_valid;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SHIFT_GROUPS-1:0] scan_clk = '0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in = '0;
  wire [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  cgra_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .s0_axis_tdata(s0_axis_tdata),
    .s1_axis_tdata(s1_axis_tdata),
    .s0_axis_tvalid(s0_axis_tvalid),
    .s1_axis_tvalid(s1_axis_tvalid),
    .s0_axis_tready(s0_axis_tready),
    .s1_axis_tready(s1_axis_tready),
    .m0_axis_tdata(m0_axis_tdata),
    .m1_axis_tdata(m1_axis_tdata),
    .m0_axis_tvalid(m0_axis_tvalid),
    .m1_axis_tvalid(m1_axis_tvalid),
    .m0_axis_tready(m0_axis_tready),
    .m1_axis_tready(m1_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk_0(scan_clk[0]),
    .scan_clk_1(scan_clk[1]),
    .scan_clk_2(scan_clk[2]),
    .scan_clk_3(scan_clk[3]),
    .scan_clk_4(scan_clk[4]),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  int unknown_count = 0;

  task automatic check_outputs(string when);
    logic [4:0] control;
    control = {s0_axis_tready, s1_axis_tready, m0_axis_tvalid, m1_axis_tvalid, ring_out_valid};
    if ($isunknown(control)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("reset_x: unknown %s: s0_axis_tready %b s1_axis_tready %b m0_axis_tvalid %b m1_axis_tvalid %b ring_out_valid %b",
          when, s0_axis_tready, s1_axis_tready, m0_axis_tvalid, m1_axis_tvalid, ring_out_valid);
      end
    end
  endtask

  // both resets together, every input driven
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);

    // watched window
    for (int cycle = 0; cycle < WATCHED_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs($sformatf("%0d clk cycles after the settling time", cycle));
    end
    if ($isunknown(scan_out)) begin
      $display("reset_x: note: scan_out is %b after reset; its last flops need no reset", scan_out);
    end
    if (unknown_count > 0) begin
      $error("reset_x: FAIL %0d samples with an unknown control output", unknown_count);
    end else begin
      $display("reset_x: pass every control output known in %0d cycles after reset", WATCHED_CYCLES);
    end
    $finish;
  end

endmodule
