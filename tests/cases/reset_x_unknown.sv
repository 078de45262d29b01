module cgra_cluster import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [STREAM_WIDTH-1:0] s0_axis_tdata,
  input  logic [STREAM_WIDTH-1:0] s1_axis_tdata,
  input  logic s0_axis_tvalid,
  input  logic s1_axis_tvalid,
  output logic s0_axis_tready,
  output logic s1_axis_tready,
  output logic [STREAM_WIDTH-1:0] m0_axis_tdata,
  output logic [STREAM_WIDTH-1:0] m1_axis_tdata,
  output logic m0_axis_tvalid,
  output logic m1_axis_tvalid,
  input  logic m0_axis_tready,
  input  logic m1_axis_tready,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [RING_WIDTH-1:0] ring_in,
  input  logic ring_in_valid,
  output logic [RING_WIDTH-1:0] ring_out,
  output logic ring_out_valid,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_clk_0,
  input  logic scan_clk_1,
  input  logic scan_clk_2,
  input  logic scan_clk_3,
  input  logic scan_clk_4,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  // every output comes out of reset, but the egress 1 valid flop has no reset
  always_ff @(posedge clk) begin
    s0_axis_tready <= rst_n;
    s1_axis_tready <= rst_n;
    m0_axis_tvalid <= 1'b0;
    m1_axis_tvalid <= m1_axis_tvalid;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= 1'b0;
    ring_out <= '0;
  end

  assign m0_axis_tdata = '0;
  assign m1_axis_tdata = '0;
  assign scan_out = '0;

endmodule
