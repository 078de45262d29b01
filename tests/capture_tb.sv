// The capture pulses at the cluster's ports, a bench beside the cluster's own.
//
// In test modes the ring side runs on group 0's clock, and with ring_in_valid low its delay line only passes bytes
// on, so while the line holds distinct neighbours every pulse of group 0's clock moves ring_out to the next byte. The
// line is filled with counting bytes in functional operation, and no shift clock runs in test mode, so the flops hold
// their functional values with or without chains. Checked (Interface, Test modes; Scan chains and shift groups,
// Capture):
// - entering test mode with scan_en low sends no pulse, here for 72 clk cycles
// - no pulse while scan_en is high and no shift clock runs
// - after each fall of scan_en, exactly two pulses on consecutive clk edges, more than 26 (the synchroniser's two
//   cycles and the 24-cycle wait) and at most 29 cycles after the fall, each moving ring_out on by one byte, and none
//   after them while scan_en stays low
// - the same again after a second rise and fall
module cgra_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cgra_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real SCAN_QUIET_NS = 20.0;
  localparam real WATCHDOG_NS = 20_000.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int FILL_RING_CYCLES = RING_LATENCY + 4;
  localparam int ENTRY_CYCLES = 3 * CAPTURE_WAIT_CYCLES;
  localparam int CAPTURE_SYNC_CYCLES = 2;
  localparam int CAPTURE_DONE_CYCLES = 29;
  localparam int CAPTURE_PULSES = 2;
  localparam int LOW_CYCLES = CAPTURE_DONE_CYCLES + 2 * CAPTURE_WAIT_CYCLES;
  localparam int ROUNDS = 2;

  real period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [STREAM_WIDTH-1:0] s0_axis_tdata = '0;
  logic [STREAM_WIDTH-1:0] s1_axis_tdata = '0;
  logic s0_axis_tvalid = 1'b0;
  logic s1_axis_tvalid = 1'b0;
  wire s0_axis_tready;
  wire s1_axis_tready;
  wire [STREAM_WIDTH-1:0] m0_axis_tdata;
  wire [STREAM_WIDTH-1:0] m1_axis_tdata;
  wire m0_axis_tvalid;
  wire m1_axis_tvalid;
  logic m0_axis_tready = 1'b0;
  logic m1_axis_tready = 1'b0;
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
    .s0_axis_tvalid(s0_axis_tvalid),
    .s0_axis_tready(s0_axis_tready),
    .s1_axis_tdata(s1_axis_tdata),
    .s1_axis_tvalid(s1_axis_tvalid),
    .s1_axis_tready(s1_axis_tready),
    .m0_axis_tdata(m0_axis_tdata),
    .m0_axis_tvalid(m0_axis_tvalid),
    .m0_axis_tready(m0_axis_tready),
    .m1_axis_tdata(m1_axis_tdata),
    .m1_axis_tvalid(m1_axis_tvalid),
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

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin : ring_clock
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // idle ring bytes that count up, driven on the falling edge of ring_clk
  logic [RING_WIDTH-1:0] ring_count = 8'h5a;

  initial begin : ring_driver
    forever begin
      @(negedge ring_clk);
      ring_in = ring_count;
      ring_count++;
    end
  end

  // moves of ring_out while watched; bits that change in one time step count as one move, with the last value
  bit watch = 1'b0;
  realtime clock_edge = -1.0;
  realtime move_time[$];
  logic [RING_WIDTH-1:0] move_value[$];

  always @(posedge clk) begin
    clock_edge = $realtime;
  end

  always @(ring_out) begin
    if (watch) begin
      if ($realtime != clock_edge) begin
        fail($sformatf("ring_out moved %0.3f ns after the last clk edge in test mode", $realtime - clock_edge));
      end
      if (move_time.size() != 0 && move_time[$] == $realtime) begin
        move_value[$] = ring_out;
      end else begin
        move_time.push_back($realtime);
        move_value.push_back(ring_out);
      end
    end
  end

  function automatic void clear_moves();
    move_time.delete();
    move_value.delete();
  endfunction

  function automatic void expect_no_pulse(string when);
    if (move_time.size() != 0) begin
      fail($sformatf("ring_out moved %0d times %s, where no capture pulse may come", move_time.size(), when));
    end
  endfunction

  function automatic void expect_pulses(int round, realtime fall, logic [RING_WIDTH-1:0] last_byte);
    realtime offset;
    logic [RING_WIDTH-1:0] expected;
    if (move_time.size() != CAPTURE_PULSES) begin
      fail($sformatf("round %0d: %0d capture pulses reached group 0 after the fall of scan_en, expected %0d", round,
                     move_time.size(), CAPTURE_PULSES));
      return;
    end
    for (int pulse = 0; pulse < CAPTURE_PULSES; pulse++) begin
      offset = move_time[pulse] - fall;
      expected = last_byte + RING_WIDTH'(pulse + 1);
      if (move_value[pulse] !== expected) begin
        fail($sformatf("round %0d: capture pulse %0d moved ring_out to %02h, expected %02h", round, pulse,
                       move_value[pulse], expected));
      end
      if (offset <= (CAPTURE_SYNC_CYCLES + CAPTURE_WAIT_CYCLES + pulse) * period_ns ||
          offset > (CAPTURE_DONE_CYCLES - CAPTURE_PULSES + 1 + pulse) * period_ns) begin
        fail($sformatf("round %0d: capture pulse %0d came %0.2f clk cycles after the fall of scan_en", round, pulse,
                       offset / period_ns));
      end
    end
    offset = move_time[1] - move_time[0];
    if (offset < period_ns - 0.01 || offset > period_ns + 0.01) begin
      fail($sformatf("round %0d: launch and capture pulses %0.3f ns apart, expected one clk cycle", round, offset));
    end
    $display("round %0d: capture pulses %0.2f and %0.2f clk cycles after the fall of scan_en", round,
             (move_time[0] - fall) / period_ns, (move_time[1] - fall) / period_ns);
  endfunction

  // scan_en changes only in a quiet time of the shift clocks, which stay low throughout
  task automatic set_scan_enable(bit value, output realtime change);
    #(SCAN_QUIET_NS + 1.0);
    scan_en = value;
    change = $realtime;
    #(SCAN_QUIET_NS + 1.0);
  endtask

  initial begin : main
    logic [RING_WIDTH-1:0] last_byte;
    realtime change;
    $display("capture bench: period %0.3f ns, CAPTURE_WAIT_CYCLES %0d, RING_LATENCY %0d", period_ns,
             CAPTURE_WAIT_CYCLES, RING_LATENCY);

    // functional reset, then the delay line filled with counting bytes
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (FILL_RING_CYCLES) @(posedge ring_clk);
    if ($isunknown(ring_out) || ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out %02h, ring_out_valid %b after the fill", ring_out, ring_out_valid));
    end

    // test mode entered with ring_clk low, so that the ring side's clock selection makes no rising edge
    @(negedge ring_clk);
    #(RING_PERIOD_NS * 0.25);
    @(negedge clk);
    clear_moves();
    watch = 1'b1;
    test_mode = 1'b1;
    last_byte = ring_out;
    repeat (ENTRY_CYCLES) @(posedge clk);
    expect_no_pulse("after test mode was entered with scan_en low");

    for (int round = 0; round < ROUNDS; round++) begin
      clear_moves();
      set_scan_enable(1'b1, change);
      expect_no_pulse("while scan_en was high and no shift clock ran");
      clear_moves();
      set_scan_enable(1'b0, change);
      repeat (LOW_CYCLES) @(posedge clk);
      expect_pulses(round, change, last_byte);
      last_byte += RING_WIDTH'(CAPTURE_PULSES);
    end
    watch = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
