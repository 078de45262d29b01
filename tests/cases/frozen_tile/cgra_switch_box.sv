module cgra_switch_box import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic [OUTPUTS-1:0][SOURCES-1:0] route_select,
  input  logic edge_west,
  input  logic edge_east,
  input  logic [SOURCES-1:0][DATA_WIDTH-1:0] source_data,
  input  logic [SOURCES-1:0] source_valid,
  output logic [SOURCES-1:0] source_ready,
  output logic [OUTPUTS-1:0][DATA_WIDTH-1:0] output_data,
  output logic [OUTPUTS-1:0] output_valid,
  input  logic [OUTPUTS-1:0] output_ready
);

  logic [OUTPUTS-1:0][SOURCES-1:0] arc_open;
  logic [OUTPUTS-1:0][SOURCES-1:0] select;
  logic [OUTPUTS-1:0][SOURCES-1:0] holding;
  logic [SOURCES-1:0] selected;
  logic [OUTPUTS-1:0] selected_valid;
  logic [OUTPUTS-1:0] selected_ready;
  logic [OUTPUTS-1:0] ready_or_taken;
  logic [OUTPUTS-1:0] taken;

  // feed-through straps
  // A side-to-side arc that no strap allows is cut in data, valid and ready
  // alike, so that tied straps remove every structural loop through the
  // neighbouring tiles.
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      localparam bit FEED_THROUGH = o < SIDE_PORTS && s < SIDE_PORTS;
      localparam bit FROM_WEST = s / TRACKS == SIDE_WEST;
      localparam bit TO_EAST = o / TRACKS == SIDE_EAST;

      if (FEED_THROUGH) begin : g_strapped
        assign arc_open[o][s] = (FROM_WEST && edge_west) || (TO_EAST && edge_east);
      end else begin : g_open
        assign arc_open[o][s] = 1'b1;
      end
    end
  end

  assign select = route_select & arc_open;

  // forward crossbar
  always_comb begin
    output_data = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int s = 0; s < SOURCES; s++) begin
        output_data[o] = output_data[o] | (source_data[s] & {DATA_WIDTH{select[o][s]}});
      end
    end
  end

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      selected_valid[o] = |(select[o] & source_valid);
    end
  end

  assign output_valid = selected_valid & ~taken;

  // fork ready
  // A branch holds its source back while it is neither ready nor taken, and
  // a branch over a cut arc holds it back for good.
  assign ready_or_taken = output_ready | taken;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int s = 0; s < SOURCES; s++) begin
        holding[o][s] = route_select[o][s] && !(arc_open[o][s] && ready_or_taken[o]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      selected[s] = 1'b0;
      source_ready[s] = 1'b1;
      for (int o = 0; o < OUTPUTS; o++) begin
        selected[s] = selected[s] | route_select[o][s];
        source_ready[s] = source_ready[s] & !holding[o][s];
      end
      source_ready[s] = source_ready[s] & selected[s];
    end
  end

  // taken flags
  // A source holds its valid until it transfers, so a branch has taken the
  // token exactly when the source is valid, the branch is ready or taken, and
  // the source does not transfer.
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      selected_ready[o] = |(select[o] & source_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      taken <= '0;
    end else begin
      taken <= selected_valid & ready_or_taken & ~selected_ready;
    end
  end

endmodule
