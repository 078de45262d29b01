module cgra_tile import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [TRACKS*DATA_WIDTH-1:0] n_in_data,
  input  logic [TRACKS-1:0] n_in_valid,
  output logic [TRACKS-1:0] n_in_ready,
  output logic [TRACKS*DATA_WIDTH-1:0] n_out_data,
  output logic [TRACKS-1:0] n_out_valid,
  input  logic [TRACKS-1:0] n_out_ready,
  input  logic [TRACKS*DATA_WIDTH-1:0] e_in_data,
  input  logic [TRACKS-1:0] e_in_valid,
  output logic [TRACKS-1:0] e_in_ready,
  output logic [TRACKS*DATA_WIDTH-1:0] e_out_data,
  output logic [TRACKS-1:0] e_out_valid,
  input  logic [TRACKS-1:0] e_out_ready,
  input  logic [TRACKS*DATA_WIDTH-1:0] s_in_data,
  input  logic [TRACKS-1:0] s_in_valid,
  output logic [TRACKS-1:0] s_in_ready,
  output logic [TRACKS*DATA_WIDTH-1:0] s_out_data,
  output logic [TRACKS-1:0] s_out_valid,
  input  logic [TRACKS-1:0] s_out_ready,
  input  logic [TRACKS*DATA_WIDTH-1:0] w_in_data,
  input  logic [TRACKS-1:0] w_in_valid,
  output logic [TRACKS-1:0] w_in_ready,
  output logic [TRACKS*DATA_WIDTH-1:0] w_out_data,
  output logic [TRACKS-1:0] w_out_valid,
  input  logic [TRACKS-1:0] w_out_ready,
  input  logic [RING_WIDTH-1:0] cfg_in,
  input  logic cfg_in_valid,
  output logic [RING_WIDTH-1:0] cfg_out,
  output logic cfg_out_valid,
  input  logic clear,
  input  logic edge_west,
  input  logic edge_east,
  output logic idle,
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  logic rst_n_registered;
  logic clear_registered;
  logic [SIDE_PORTS-1:0][DATA_WIDTH-1:0] side_in_data;
  logic [SIDE_PORTS-1:0] side_in_valid;
  logic [SIDE_PORTS-1:0] side_in_ready;
  logic [SIDE_PORTS-1:0][DATA_WIDTH-1:0] side_out_data;
  logic [SIDE_PORTS-1:0] side_out_valid;
  logic [SIDE_PORTS-1:0] side_out_ready;
  logic [PE_PORTS-1:0][DATA_WIDTH-1:0] pe_out_data;
  logic [PE_PORTS-1:0] pe_out_valid;
  logic [PE_PORTS-1:0] pe_out_ready;
  logic [PE_PORTS-1:0][DATA_WIDTH-1:0] pe_in_data;
  logic [PE_PORTS-1:0] pe_in_valid;
  logic [PE_PORTS-1:0] pe_in_ready;
  logic [OUTPUTS-1:0][SOURCES-1:0] route_select;
  pe_config_t [PE_COUNT-1:0] pe_config;
  logic [PE_COUNT-1:0] pe_idle;
  logic [RING_WIDTH-1:0] read_address;
  logic [RING_WIDTH-1:0] read_data;
  logic write_enable;
  logic [RING_WIDTH-1:0] write_address;
  logic [RING_WIDTH-1:0] write_data;

  // reset and clear on entry
  always_ff @(posedge clk) begin
    rst_n_registered <= rst_n;
    clear_registered <= clear;
  end

  // side tracks
  assign side_in_data[SIDE_NORTH*TRACKS +: TRACKS] = n_in_data;
  assign side_in_data[SIDE_EAST*TRACKS +: TRACKS] = e_in_data;
  assign side_in_data[SIDE_SOUTH*TRACKS +: TRACKS] = s_in_data;
  assign side_in_data[SIDE_WEST*TRACKS +: TRACKS] = w_in_data;
  assign side_in_valid[SIDE_NORTH*TRACKS +: TRACKS] = n_in_valid;
  assign side_in_valid[SIDE_EAST*TRACKS +: TRACKS] = e_in_valid;
  assign side_in_valid[SIDE_SOUTH*TRACKS +: TRACKS] = s_in_valid;
  assign side_in_valid[SIDE_WEST*TRACKS +: TRACKS] = w_in_valid;
  assign n_in_ready = side_in_ready[SIDE_NORTH*TRACKS +: TRACKS];
  assign e_in_ready = side_in_ready[SIDE_EAST*TRACKS +: TRACKS];
  assign s_in_ready = side_in_ready[SIDE_SOUTH*TRACKS +: TRACKS];
  assign w_in_ready = side_in_ready[SIDE_WEST*TRACKS +: TRACKS];

  assign n_out_data = side_out_data[SIDE_NORTH*TRACKS +: TRACKS];
  assign e_out_data = side_out_data[SIDE_EAST*TRACKS +: TRACKS];
  assign s_out_data = side_out_data[SIDE_SOUTH*TRACKS +: TRACKS];
  assign w_out_data = side_out_data[SIDE_WEST*TRACKS +: TRACKS];
  assign n_out_valid = side_out_valid[SIDE_NORTH*TRACKS +: TRACKS];
  assign e_out_valid = side_out_valid[SIDE_EAST*TRACKS +: TRACKS];
  assign s_out_valid = side_out_valid[SIDE_SOUTH*TRACKS +: TRACKS];
  assign w_out_valid = side_out_valid[SIDE_WEST*TRACKS +: TRACKS];
  assign side_out_ready[SIDE_NORTH*TRACKS +: TRACKS] = n_out_ready;
  assign side_out_ready[SIDE_EAST*TRACKS +: TRACKS] = e_out_ready;
  assign side_out_ready[SIDE_SOUTH*TRACKS +: TRACKS] = s_out_ready;
  assign side_out_ready[SIDE_WEST*TRACKS +: TRACKS] = w_out_ready;

  // processing elements
  for (genvar k = 0; k < PE_COUNT; k++) begin : g_pe
    localparam int PORT_A = 2 * k;
    localparam int PORT_B = 2 * k + 1;

    cgra_pe u_pe (
      .clk(clk),
      .rst_n(rst_n_registered),
      .clear(clear_registered),
      .pe_config(pe_config[k]),
      .a_data(pe_in_data[PORT_A]),
      .a_valid(pe_in_valid[PORT_A]),
      .a_ready(pe_in_ready[PORT_A]),
      .b_data(pe_in_data[PORT_B]),
      .b_valid(pe_in_valid[PORT_B]),
      .b_ready(pe_in_ready[PORT_B]),
      .result_data(pe_out_data[PORT_A]),
      .result_valid(pe_out_valid[PORT_A]),
      .result_ready(pe_out_ready[PORT_A]),
      .forward_data(pe_out_data[PORT_B]),
      .forward_valid(pe_out_valid[PORT_B]),
      .forward_ready(pe_out_ready[PORT_B]),
      .idle(pe_idle[k])
    );
  end

  cgra_switch_box u_switch_box (
    .clk(clk),
    .rst_n(rst_n_registered),
    .clear(clear_registered),
    .route_select(route_select),
    .edge_west(edge_west),
    .edge_east(edge_east),
    .side_in_data(side_in_data),
    .side_in_valid(side_in_valid),
    .side_in_ready(side_in_ready),
    .side_out_data(side_out_data),
    .side_out_valid(side_out_valid),
    .side_out_ready(side_out_ready),
    .pe_out_data(pe_out_data),
    .pe_out_valid(pe_out_valid),
    .pe_out_ready(pe_out_ready),
    .pe_in_data(pe_in_data),
    .pe_in_valid(pe_in_valid),
    .pe_in_ready(pe_in_ready)
  );

  // configuration
  cgra_ring_node u_ring_node (
    .clk(clk),
    .rst_n(rst_n_registered),
    .ring_in(cfg_in),
    .ring_in_valid(cfg_in_valid),
    .ring_out(cfg_out),
    .ring_out_valid(cfg_out_valid),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  cgra_tile_config u_config (
    .clk(clk),
    .rst_n(rst_n_registered),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .read_data(read_data),
    .idle(idle),
    .route_select(route_select),
    .pe_config(pe_config)
  );

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n_registered) begin
      idle <= 1'b1;
    end else begin
      idle <= &pe_idle;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // straps
  // The cluster ties both straps, which is the reason for their two-cycle paths in the tile's constraints.
  assert property (@(posedge clk) disable iff (!rst_n) $stable({edge_west, edge_east}))
    else $error("straps changed after reset");

endmodule
