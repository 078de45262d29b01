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
  // group 0 chain inputs are stitched in the layout and unread here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  localparam int TRACK_BITS = TRACKS * DATA_WIDTH;
  localparam int LAST_ROW = TILE_ROWS - 1;
  localparam int LAST_COLUMN = TILE_COLUMNS - 1;
  localparam int TILE_CHAIN_COUNT = TILE_COLUMNS * TILE_SCAN_CHAINS;

  // clocks and resets
  logic [SHIFT_GROUPS-1:0] group_clk;
  logic ring_domain_clk;
  logic core_rst_n;
  logic core_rst_n_registered;
  logic ring_domain_rst_n;
  logic core_reset_ring_n;

  // node 0
  logic clear;
  logic run;
  logic [3:0] stream_enable;
  logic [TILE_ROWS*TILE_COLUMNS-1:0] tile_idle;
  logic [1:0] splitter_idle;
  logic [1:0] packer_idle;
  logic [3:0][STREAM_LEVEL_WIDTH-1:0] fifo_level;
  logic [RING_NODES-1:0][RING_WIDTH-1:0] config_data;
  logic [RING_NODES-1:0] config_valid;

  // stream tokens, indexed by row
  logic [TILE_ROWS-1:0][DATA_WIDTH-1:0] ingress_token_data;
  logic [TILE_ROWS-1:0] ingress_token_valid;
  logic [TILE_ROWS-1:0] ingress_token_ready;
  logic [TILE_ROWS-1:0][DATA_WIDTH-1:0] egress_token_data;
  logic [TILE_ROWS-1:0] egress_token_valid;
  logic [TILE_ROWS-1:0] egress_token_ready;

  // tile sides, indexed by row and column
  // the array-edge outputs and the edge tiles' unused track are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACK_BITS-1:0] north_in_data;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] north_in_valid;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] north_in_ready;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACK_BITS-1:0] north_out_data;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] north_out_valid;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] north_out_ready;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACK_BITS-1:0] east_in_data;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] east_in_valid;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] east_in_ready;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACK_BITS-1:0] east_out_data;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] east_out_valid;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] east_out_ready;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACK_BITS-1:0] south_in_data;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] south_in_valid;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] south_in_ready;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACK_BITS-1:0] south_out_data;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] south_out_valid;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] south_out_ready;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACK_BITS-1:0] west_in_data;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] west_in_valid;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] west_in_ready;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACK_BITS-1:0] west_out_data;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] west_out_valid;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TRACKS-1:0] west_out_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // tile scan chains
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_in;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;

  test_controller u_test_controller (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk({scan_clk_4, scan_clk_3, scan_clk_2, scan_clk_1, scan_clk_0}),
    .group_clk(group_clk),
    .ring_domain_clk(ring_domain_clk),
    .core_rst_n(core_rst_n),
    .core_rst_n_registered(core_rst_n_registered),
    .ring_domain_rst_n(ring_domain_rst_n),
    .core_reset_ring_n(core_reset_ring_n)
  );

  ring_controller u_ring_controller (
    .ring_domain_clk(ring_domain_clk),
    .ring_rst_n(ring_domain_rst_n),
    .core_reset_ring_n(core_reset_ring_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .clk(group_clk[0]),
    .rst_n(core_rst_n_registered),
    .cfg_out(config_data[0]),
    .cfg_out_valid(config_valid[0]),
    .cfg_in(config_data[RING_NODES-1]),
    .cfg_in_valid(config_valid[RING_NODES-1]),
    .clear(clear),
    .run(run),
    .stream_enable(stream_enable),
    .tile_idle(tile_idle),
    .splitter_idle(splitter_idle),
    .packer_idle(packer_idle),
    .fifo_level(fifo_level)
  );

  // stream ports
  stream_ingress u_ingress_0 (
    .clk(group_clk[0]),
    .rst_n(core_rst_n_registered),
    .port_rst_n(core_rst_n),
    .s_axis_tdata(s0_axis_tdata),
    .s_axis_tvalid(s0_axis_tvalid),
    .s_axis_tready(s0_axis_tready),
    .clear(clear),
    .run(run),
    .enable(stream_enable[0]),
    .token_data(ingress_token_data[0]),
    .token_valid(ingress_token_valid[0]),
    .token_ready(ingress_token_ready[0]),
    .idle(splitter_idle[0]),
    .level(fifo_level[0])
  );

  stream_ingress u_ingress_1 (
    .clk(group_clk[0]),
    .rst_n(core_rst_n_registered),
    .port_rst_n(core_rst_n),
    .s_axis_tdata(s1_axis_tdata),
    .s_axis_tvalid(s1_axis_tvalid),
    .s_axis_tready(s1_axis_tready),
    .clear(clear),
    .run(run),
    .enable(stream_enable[1]),
    .token_data(ingress_token_data[1]),
    .token_valid(ingress_token_valid[1]),
    .token_ready(ingress_token_ready[1]),
    .idle(splitter_idle[1]),
    .level(fifo_level[1])
  );

  stream_egress u_egress_0 (
    .clk(group_clk[0]),
    .rst_n(core_rst_n_registered),
    .port_rst_n(core_rst_n),
    .clear(clear),
    .enable(stream_enable[2]),
    .token_data(egress_token_data[0]),
    .token_valid(egress_token_valid[0]),
    .token_ready(egress_token_ready[0]),
    .m_axis_tdata(m0_axis_tdata),
    .m_axis_tvalid(m0_axis_tvalid),
    .m_axis_tready(m0_axis_tready),
    .idle(packer_idle[0]),
    .level(fifo_level[2])
  );

  stream_egress u_egress_1 (
    .clk(group_clk[0]),
    .rst_n(core_rst_n_registered),
    .port_rst_n(core_rst_n),
    .clear(clear),
    .enable(stream_enable[3]),
    .token_data(egress_token_data[1]),
    .token_valid(egress_token_valid[1]),
    .token_ready(egress_token_ready[1]),
    .m_axis_tdata(m1_axis_tdata),
    .m_axis_tvalid(m1_axis_tvalid),
    .m_axis_tready(m1_axis_tready),
    .idle(packer_idle[1]),
    .level(fifo_level[3])
  );

  // links between columns
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row_link
    for (genvar column = 0; column < LAST_COLUMN; column++) begin : g_column
      assign west_in_data[row][column+1] = east_out_data[row][column];
      assign west_in_valid[row][column+1] = east_out_valid[row][column];
      assign east_out_ready[row][column] = west_in_ready[row][column+1];
      assign east_in_data[row][column] = west_out_data[row][column+1];
      assign east_in_valid[row][column] = west_out_valid[row][column+1];
      assign west_out_ready[row][column+1] = east_in_ready[row][column];
    end
  end

  // links between rows
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_column_link
    for (genvar row = 0; row < LAST_ROW; row++) begin : g_row
      assign south_in_data[row+1][column] = north_out_data[row][column];
      assign south_in_valid[row+1][column] = north_out_valid[row][column];
      assign north_out_ready[row][column] = south_in_ready[row+1][column];
      assign north_in_data[row][column] = south_out_data[row+1][column];
      assign north_in_valid[row][column] = south_out_valid[row+1][column];
      assign south_out_ready[row+1][column] = north_in_ready[row][column];
    end
  end

  // north and south array edges
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_north_south_edge
    assign north_in_data[LAST_ROW][column] = '0;
    assign north_in_valid[LAST_ROW][column] = '0;
    assign north_out_ready[LAST_ROW][column] = '0;
    assign south_in_data[0][column] = '0;
    assign south_in_valid[0][column] = '0;
    assign south_out_ready[0][column] = '0;
  end

  // west edge: ingress on track 0
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_west_edge
    assign west_in_data[row][0] = {DATA_WIDTH'(0), ingress_token_data[row]};
    assign west_in_valid[row][0] = {1'b0, ingress_token_valid[row]};
    assign ingress_token_ready[row] = west_in_ready[row][0][0];
    assign west_out_ready[row][0] = '0;
  end

  // east edge: egress from track 0
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_east_edge
    assign east_in_data[row][LAST_COLUMN] = '0;
    assign east_in_valid[row][LAST_COLUMN] = '0;
    assign east_out_ready[row][LAST_COLUMN] = {1'b0, egress_token_ready[row]};
    assign egress_token_data[row] = east_out_data[row][LAST_COLUMN][DATA_WIDTH-1:0];
    assign egress_token_valid[row] = east_out_valid[row][LAST_COLUMN][0];
  end

  // scan: a group's chain runs through the row 0 tile and then the row 1 tile of its column
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_scan
    assign tile_scan_in[0][column] = scan_in[column*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS];
    assign tile_scan_in[1][column] = tile_scan_out[0][column];
    assign scan_out[column*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[1][column];
  end

  // group 0 chains are stitched in the layout
  assign scan_out[CLUSTER_SCAN_CHAINS-1:TILE_CHAIN_COUNT] = '0;

  // tiles in ring order, group clock column + 1
  cgra_tile u_tile_r0c0 (
    .clk(group_clk[1]),
    .rst_n(core_rst_n),
    .n_in_data(north_in_data[0][0]),
    .n_in_valid(north_in_valid[0][0]),
    .n_in_ready(north_in_ready[0][0]),
    .n_out_data(north_out_data[0][0]),
    .n_out_valid(north_out_valid[0][0]),
    .n_out_ready(north_out_ready[0][0]),
    .e_in_data(east_in_data[0][0]),
    .e_in_valid(east_in_valid[0][0]),
    .e_in_ready(east_in_ready[0][0]),
    .e_out_data(east_out_data[0][0]),
    .e_out_valid(east_out_valid[0][0]),
    .e_out_ready(east_out_ready[0][0]),
    .s_in_data(south_in_data[0][0]),
    .s_in_valid(south_in_valid[0][0]),
    .s_in_ready(south_in_ready[0][0]),
    .s_out_data(south_out_data[0][0]),
    .s_out_valid(south_out_valid[0][0]),
    .s_out_ready(south_out_ready[0][0]),
    .w_in_data(west_in_data[0][0]),
    .w_in_valid(west_in_valid[0][0]),
    .w_in_ready(west_in_ready[0][0]),
    .w_out_data(west_out_data[0][0]),
    .w_out_valid(west_out_valid[0][0]),
    .w_out_ready(west_out_ready[0][0]),
    .cfg_in(config_data[0]),
    .cfg_in_valid(config_valid[0]),
    .cfg_out(config_data[1]),
    .cfg_out_valid(config_valid[1]),
    .clear(clear),
    .edge_west(1'b1),
    .edge_east(1'b0),
    .idle(tile_idle[0]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[0][0]),
    .scan_out(tile_scan_out[0][0])
  );

  cgra_tile u_tile_r0c1 (
    .clk(group_clk[2]),
    .rst_n(core_rst_n),
    .n_in_data(north_in_data[0][1]),
    .n_in_valid(north_in_valid[0][1]),
    .n_in_ready(north_in_ready[0][1]),
    .n_out_data(north_out_data[0][1]),
    .n_out_valid(north_out_valid[0][1]),
    .n_out_ready(north_out_ready[0][1]),
    .e_in_data(east_in_data[0][1]),
    .e_in_valid(east_in_valid[0][1]),
    .e_in_ready(east_in_ready[0][1]),
    .e_out_data(east_out_data[0][1]),
    .e_out_valid(east_out_valid[0][1]),
    .e_out_ready(east_out_ready[0][1]),
    .s_in_data(south_in_data[0][1]),
    .s_in_valid(south_in_valid[0][1]),
    .s_in_ready(south_in_ready[0][1]),
    .s_out_data(south_out_data[0][1]),
    .s_out_valid(south_out_valid[0][1]),
    .s_out_ready(south_out_ready[0][1]),
    .w_in_data(west_in_data[0][1]),
    .w_in_valid(west_in_valid[0][1]),
    .w_in_ready(west_in_ready[0][1]),
    .w_out_data(west_out_data[0][1]),
    .w_out_valid(west_out_valid[0][1]),
    .w_out_ready(west_out_ready[0][1]),
    .cfg_in(config_data[1]),
    .cfg_in_valid(config_valid[1]),
    .cfg_out(config_data[2]),
    .cfg_out_valid(config_valid[2]),
    .clear(clear),
    .edge_west(1'b0),
    .edge_east(1'b0),
    .idle(tile_idle[1]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[0][1]),
    .scan_out(tile_scan_out[0][1])
  );

  cgra_tile u_tile_r0c2 (
    .clk(group_clk[3]),
    .rst_n(core_rst_n),
    .n_in_data(north_in_data[0][2]),
    .n_in_valid(north_in_valid[0][2]),
    .n_in_ready(north_in_ready[0][2]),
    .n_out_data(north_out_data[0][2]),
    .n_out_valid(north_out_valid[0][2]),
    .n_out_ready(north_out_ready[0][2]),
    .e_in_data(east_in_data[0][2]),
    .e_in_valid(east_in_valid[0][2]),
    .e_in_ready(east_in_ready[0][2]),
    .e_out_data(east_out_data[0][2]),
    .e_out_valid(east_out_valid[0][2]),
    .e_out_ready(east_out_ready[0][2]),
    .s_in_data(south_in_data[0][2]),
    .s_in_valid(south_in_valid[0][2]),
    .s_in_ready(south_in_ready[0][2]),
    .s_out_data(south_out_data[0][2]),
    .s_out_valid(south_out_valid[0][2]),
    .s_out_ready(south_out_ready[0][2]),
    .w_in_data(west_in_data[0][2]),
    .w_in_valid(west_in_valid[0][2]),
    .w_in_ready(west_in_ready[0][2]),
    .w_out_data(west_out_data[0][2]),
    .w_out_valid(west_out_valid[0][2]),
    .w_out_ready(west_out_ready[0][2]),
    .cfg_in(config_data[2]),
    .cfg_in_valid(config_valid[2]),
    .cfg_out(config_data[3]),
    .cfg_out_valid(config_valid[3]),
    .clear(clear),
    .edge_west(1'b0),
    .edge_east(1'b0),
    .idle(tile_idle[2]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[0][2]),
    .scan_out(tile_scan_out[0][2])
  );

  cgra_tile u_tile_r0c3 (
    .clk(group_clk[4]),
    .rst_n(core_rst_n),
    .n_in_data(north_in_data[0][3]),
    .n_in_valid(north_in_valid[0][3]),
    .n_in_ready(north_in_ready[0][3]),
    .n_out_data(north_out_data[0][3]),
    .n_out_valid(north_out_valid[0][3]),
    .n_out_ready(north_out_ready[0][3]),
    .e_in_data(east_in_data[0][3]),
    .e_in_valid(east_in_valid[0][3]),
    .e_in_ready(east_in_ready[0][3]),
    .e_out_data(east_out_data[0][3]),
    .e_out_valid(east_out_valid[0][3]),
    .e_out_ready(east_out_ready[0][3]),
    .s_in_data(south_in_data[0][3]),
    .s_in_valid(south_in_valid[0][3]),
    .s_in_ready(south_in_ready[0][3]),
    .s_out_data(south_out_data[0][3]),
    .s_out_valid(south_out_valid[0][3]),
    .s_out_ready(south_out_ready[0][3]),
    .w_in_data(west_in_data[0][3]),
    .w_in_valid(west_in_valid[0][3]),
    .w_in_ready(west_in_ready[0][3]),
    .w_out_data(west_out_data[0][3]),
    .w_out_valid(west_out_valid[0][3]),
    .w_out_ready(west_out_ready[0][3]),
    .cfg_in(config_data[3]),
    .cfg_in_valid(config_valid[3]),
    .cfg_out(config_data[4]),
    .cfg_out_valid(config_valid[4]),
    .clear(clear),
    .edge_west(1'b0),
    .edge_east(1'b1),
    .idle(tile_idle[3]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[0][3]),
    .scan_out(tile_scan_out[0][3])
  );

  cgra_tile u_tile_r1c3 (
    .clk(group_clk[4]),
    .rst_n(core_rst_n),
    .n_in_data(north_in_data[1][3]),
    .n_in_valid(north_in_valid[1][3]),
    .n_in_ready(north_in_ready[1][3]),
    .n_out_data(north_out_data[1][3]),
    .n_out_valid(north_out_valid[1][3]),
    .n_out_ready(north_out_ready[1][3]),
    .e_in_data(east_in_data[1][3]),
    .e_in_valid(east_in_valid[1][3]),
    .e_in_ready(east_in_ready[1][3]),
    .e_out_data(east_out_data[1][3]),
    .e_out_valid(east_out_valid[1][3]),
    .e_out_ready(east_out_ready[1][3]),
    .s_in_data(south_in_data[1][3]),
    .s_in_valid(south_in_valid[1][3]),
    .s_in_ready(south_in_ready[1][3]),
    .s_out_data(south_out_data[1][3]),
    .s_out_valid(south_out_valid[1][3]),
    .s_out_ready(south_out_ready[1][3]),
    .w_in_data(west_in_data[1][3]),
    .w_in_valid(west_in_valid[1][3]),
    .w_in_ready(west_in_ready[1][3]),
    .w_out_data(west_out_data[1][3]),
    .w_out_valid(west_out_valid[1][3]),
    .w_out_ready(west_out_ready[1][3]),
    .cfg_in(config_data[4]),
    .cfg_in_valid(config_valid[4]),
    .cfg_out(config_data[5]),
    .cfg_out_valid(config_valid[5]),
    .clear(clear),
    .edge_west(1'b0),
    .edge_east(1'b1),
    .idle(tile_idle[4]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[1][3]),
    .scan_out(tile_scan_out[1][3])
  );

  cgra_tile u_tile_r1c2 (
    .clk(group_clk[3]),
    .rst_n(core_rst_n),
    .n_in_data(north_in_data[1][2]),
    .n_in_valid(north_in_valid[1][2]),
    .n_in_ready(north_in_ready[1][2]),
    .n_out_data(north_out_data[1][2]),
    .n_out_valid(north_out_valid[1][2]),
    .n_out_ready(north_out_ready[1][2]),
    .e_in_data(east_in_data[1][2]),
    .e_in_valid(east_in_valid[1][2]),
    .e_in_ready(east_in_ready[1][2]),
    .e_out_data(east_out_data[1][2]),
    .e_out_valid(east_out_valid[1][2]),
    .e_out_ready(east_out_ready[1][2]),
    .s_in_data(south_in_data[1][2]),
    .s_in_valid(south_in_valid[1][2]),
    .s_in_ready(south_in_ready[1][2]),
    .s_out_data(south_out_data[1][2]),
    .s_out_valid(south_out_valid[1][2]),
    .s_out_ready(south_out_ready[1][2]),
    .w_in_data(west_in_data[1][2]),
    .w_in_valid(west_in_valid[1][2]),
    .w_in_ready(west_in_ready[1][2]),
    .w_out_data(west_out_data[1][2]),
    .w_out_valid(west_out_valid[1][2]),
    .w_out_ready(west_out_ready[1][2]),
    .cfg_in(config_data[5]),
    .cfg_in_valid(config_valid[5]),
    .cfg_out(config_data[6]),
    .cfg_out_valid(config_valid[6]),
    .clear(clear),
    .edge_west(1'b0),
    .edge_east(1'b0),
    .idle(tile_idle[5]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[1][2]),
    .scan_out(tile_scan_out[1][2])
  );

  cgra_tile u_tile_r1c1 (
    .clk(group_clk[2]),
    .rst_n(core_rst_n),
    .n_in_data(north_in_data[1][1]),
    .n_in_valid(north_in_valid[1][1]),
    .n_in_ready(north_in_ready[1][1]),
    .n_out_data(north_out_data[1][1]),
    .n_out_valid(north_out_valid[1][1]),
    .n_out_ready(north_out_ready[1][1]),
    .e_in_data(east_in_data[1][1]),
    .e_in_valid(east_in_valid[1][1]),
    .e_in_ready(east_in_ready[1][1]),
    .e_out_data(east_out_data[1][1]),
    .e_out_valid(east_out_valid[1][1]),
    .e_out_ready(east_out_ready[1][1]),
    .s_in_data(south_in_data[1][1]),
    .s_in_valid(south_in_valid[1][1]),
    .s_in_ready(south_in_ready[1][1]),
    .s_out_data(south_out_data[1][1]),
    .s_out_valid(south_out_valid[1][1]),
    .s_out_ready(south_out_ready[1][1]),
    .w_in_data(west_in_data[1][1]),
    .w_in_valid(west_in_valid[1][1]),
    .w_in_ready(west_in_ready[1][1]),
    .w_out_data(west_out_data[1][1]),
    .w_out_valid(west_out_valid[1][1]),
    .w_out_ready(west_out_ready[1][1]),
    .cfg_in(config_data[6]),
    .cfg_in_valid(config_valid[6]),
    .cfg_out(config_data[7]),
    .cfg_out_valid(config_valid[7]),
    .clear(clear),
    .edge_west(1'b0),
    .edge_east(1'b0),
    .idle(tile_idle[6]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[1][1]),
    .scan_out(tile_scan_out[1][1])
  );

  cgra_tile u_tile_r1c0 (
    .clk(group_clk[1]),
    .rst_n(core_rst_n),
    .n_in_data(north_in_data[1][0]),
    .n_in_valid(north_in_valid[1][0]),
    .n_in_ready(north_in_ready[1][0]),
    .n_out_data(north_out_data[1][0]),
    .n_out_valid(north_out_valid[1][0]),
    .n_out_ready(north_out_ready[1][0]),
    .e_in_data(east_in_data[1][0]),
    .e_in_valid(east_in_valid[1][0]),
    .e_in_ready(east_in_ready[1][0]),
    .e_out_data(east_out_data[1][0]),
    .e_out_valid(east_out_valid[1][0]),
    .e_out_ready(east_out_ready[1][0]),
    .s_in_data(south_in_data[1][0]),
    .s_in_valid(south_in_valid[1][0]),
    .s_in_ready(south_in_ready[1][0]),
    .s_out_data(south_out_data[1][0]),
    .s_out_valid(south_out_valid[1][0]),
    .s_out_ready(south_out_ready[1][0]),
    .w_in_data(west_in_data[1][0]),
    .w_in_valid(west_in_valid[1][0]),
    .w_in_ready(west_in_ready[1][0]),
    .w_out_data(west_out_data[1][0]),
    .w_out_valid(west_out_valid[1][0]),
    .w_out_ready(west_out_ready[1][0]),
    .cfg_in(config_data[7]),
    .cfg_in_valid(config_valid[7]),
    .cfg_out(config_data[8]),
    .cfg_out_valid(config_valid[8]),
    .clear(clear),
    .edge_west(1'b1),
    .edge_east(1'b0),
    .idle(tile_idle[7]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[1][0]),
    .scan_out(tile_scan_out[1][0])
  );

endmodule
