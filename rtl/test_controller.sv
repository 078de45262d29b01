module test_controller import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SHIFT_GROUPS-1:0] scan_clk,
  output logic [SHIFT_GROUPS-1:0] group_clk,
  output logic ring_domain_clk,
  // the synchronised core reset is also the asynchronous clear of its ring-domain copy
  /* verilator lint_off SYNCASYNCNET */
  output logic core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic core_rst_n_registered,
  output logic ring_domain_rst_n,
  output logic core_reset_ring_n
);

  logic capture_enable;
  logic captured_clk;
  logic mode_clk;
  logic shift_select;

  // capture pulses
  capture_controller u_capture_controller (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .capture_enable(capture_enable)
  );

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(1'b0),
    .gated_clk(captured_clk)
  );

  // group clocks
  clock_mux u_mode_mux (
    .clk0(clk),
    .clk1(captured_clk),
    .select(test_mode),
    .clk_out(mode_clk)
  );

  AND2x2_ASAP7_75t_R u_shift_select (
    .A(test_mode),
    .B(scan_en),
    .Y(shift_select)
  );

  for (genvar group = 0; group < SHIFT_GROUPS; group++) begin : g_group
    clock_mux u_group_mux (
      .clk0(mode_clk),
      .clk1(scan_clk[group]),
      .select(shift_select),
      .clk_out(group_clk[group])
    );
  end

  // ring domain clock
  clock_mux u_ring_mux (
    .clk0(ring_clk),
    .clk1(group_clk[0]),
    .select(test_mode),
    .clk_out(ring_domain_clk)
  );

  // reset synchronizers, bypassed in test modes
  reset_synchronizer u_core_reset_synchronizer (
    .clk(group_clk[0]),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(core_rst_n)
  );

  reset_synchronizer u_ring_reset_synchronizer (
    .clk(ring_domain_clk),
    .arst_n(ring_rst_n),
    .test_mode(test_mode),
    .test_rst_n(ring_rst_n),
    .rst_n_out(ring_domain_rst_n)
  );

  // asserts with the core reset and releases only after the core side has left reset
  reset_synchronizer u_core_reset_ring_synchronizer (
    .clk(ring_domain_clk),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(core_reset_ring_n)
  );

  // registered like the tiles' entry flop, so the cluster logic leaves reset on the tiles' edge
  always_ff @(posedge group_clk[0]) begin
    core_rst_n_registered <= core_rst_n;
  end

endmodule
