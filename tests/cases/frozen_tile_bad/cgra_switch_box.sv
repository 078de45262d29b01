module cgra_switch_box import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic [OUTPUTS-1:0][SOURCES-1:0] route_select,
  input  logic edge_west,
  input  logic edge_east,
  input  logic [SIDE_PORTS-1:0][DATA_WIDTH-1:0] side_in_data,
  input  logic [SIDE_PORTS-1:0] side_in_valid,
  output logic [SIDE_PORTS-1:0] side_in_ready,
  output logic [SIDE_PORTS-1:0][DATA_WIDTH-1:0] side_out_data,
  output logic [SIDE_PORTS-1:0] side_out_valid,
  input  logic [SIDE_PORTS-1:0] side_out_ready,
  input  logic [PE_PORTS-1:0][DATA_WIDTH-1:0] pe_out_data,
  input  logic [PE_PORTS-1:0] pe_out_valid,
  output logic [PE_PORTS-1:0] pe_out_ready,
  output logic [PE_PORTS-1:0][DATA_WIDTH-1:0] pe_in_data,
  output logic [PE_PORTS-1:0] pe_in_valid,
  input  logic [PE_PORTS-1:0] pe_in_ready
);

  localparam int TOKEN_WIDTH = DATA_WIDTH + 1;
  localparam int WEST_FIRST = SIDE_WEST * TRACKS;
  localparam int EAST_FIRST = SIDE_EAST * TRACKS;

  logic [SOURCES-1:0][TOKEN_WIDTH-1:0] source_token;
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_ready;
  logic [OUTPUTS-1:0] output_ready;
  logic [OUTPUTS-1:0][TOKEN_WIDTH-1:0] output_token;
  logic [OUTPUTS-1:0] output_valid;
  logic [TRACKS-1:0][TOKEN_WIDTH-1:0] west_token;
  logic [TRACKS-1:0][TOKEN_WIDTH-1:0] west_token_gated;
  logic [TRACKS-1:0][TOKEN_WIDTH-1:0] east_feed_token;
  logic [TRACKS-1:0][TOKEN_WIDTH-1:0] east_feed_token_gated;
  logic [SIDE_PORTS-1:0] ready_west_gated;
  logic [TRACKS-1:0] ready_east_gated;
  logic [OUTPUTS-1:0][SOURCES-1:0] arc_open;
  logic [OUTPUTS-1:0][SOURCES-1:0] select;
  logic [OUTPUTS-1:0][SOURCES-1:0] arc_ready;
  logic [OUTPUTS-1:0][SOURCES-1:0] holding;
  logic [SOURCES-1:0] selected;
  logic [OUTPUTS-1:0] selected_valid;
  logic [OUTPUTS-1:0] selected_ready;
  logic [OUTPUTS-1:0] ready_or_taken;
  logic [OUTPUTS-1:0] taken;

  // sources and outputs
  // A token is the data with its valid bit on top, so that one gate row serves both.
  for (genvar s = 0; s < SIDE_PORTS; s++) begin : g_side_source
    assign source_token[s] = {side_in_valid[s], side_in_data[s]};
    assign source_valid[s] = side_in_valid[s];
    assign side_in_ready[s] = source_ready[s];
  end

  for (genvar s = 0; s < PE_PORTS; s++) begin : g_pe_source
    assign source_token[SIDE_PORTS + s] = {pe_out_valid[s], pe_out_data[s]};
    assign source_valid[SIDE_PORTS + s] = pe_out_valid[s];
    assign pe_out_ready[s] = source_ready[SIDE_PORTS + s];
  end

  for (genvar o = 0; o < SIDE_PORTS; o++) begin : g_side_output
    assign side_out_data[o] = output_token[o][DATA_WIDTH-1:0];
    assign side_out_valid[o] = output_valid[o];
    assign output_ready[o] = side_out_ready[o];
  end

  for (genvar o = 0; o < PE_PORTS; o++) begin : g_pe_output
    assign pe_in_data[o] = output_token[SIDE_PORTS + o][DATA_WIDTH-1:0];
    assign pe_in_valid[o] = output_valid[SIDE_PORTS + o];
    assign output_ready[SIDE_PORTS + o] = pe_in_ready[o];
  end

  // allowed arcs
  // A side-to-side arc is allowed from the west side with edge_west and toward the east side with edge_east.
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

  // strap gates on the feed-through arcs
  // Every side-to-side arc passes one of these gates, in data, valid and ready, so that a tied strap holds the
  // disallowed arcs constant from the tile's input pins to its output pins.
  for (genvar t = 0; t < TRACKS; t++) begin : g_feed_track
    assign west_token[t] = source_token[WEST_FIRST + t];

    always_comb begin
      east_feed_token[t] = '0;
      for (int s = 0; s < SIDE_PORTS; s++) begin
        east_feed_token[t] = east_feed_token[t] | (source_token[s] & {TOKEN_WIDTH{route_select[EAST_FIRST + t][s]}});
      end
    end

    for (genvar b = 0; b < TOKEN_WIDTH; b++) begin : g_bit
      strap_gate u_west_strap (
        .strap(edge_west),
        .signal_in(west_token[t][b]),
        .signal_out(west_token_gated[t][b])
      );

      // bit 0 of track 0's east feed is gated by edge_west, wrong on purpose
      strap_gate u_east_strap (
        .strap(t == 0 && b == 0 ? edge_west : edge_east),
        .signal_in(east_feed_token[t][b]),
        .signal_out(east_feed_token_gated[t][b])
      );
    end

    strap_gate u_east_ready_strap (
      .strap(edge_east),
      .signal_in(ready_or_taken[EAST_FIRST + t]),
      .signal_out(ready_east_gated[t])
    );
  end

  for (genvar o = 0; o < SIDE_PORTS; o++) begin : g_feed_output
    strap_gate u_west_ready_strap (
      .strap(edge_west),
      .signal_in(ready_or_taken[o]),
      .signal_out(ready_west_gated[o])
    );
  end

  // forward crossbar
  // Side outputs take side sources only through the strap gates: west tokens gated by edge_west, and on the east
  // side the whole feed-through gated by edge_east.
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      output_token[o] = '0;
      for (int s = SIDE_PORTS; s < SOURCES; s++) begin
        output_token[o] = output_token[o] | (source_token[s] & {TOKEN_WIDTH{route_select[o][s]}});
      end
      if (o < SIDE_PORTS) begin
        for (int t = 0; t < TRACKS; t++) begin
          output_token[o] = output_token[o] | (west_token_gated[t] & {TOKEN_WIDTH{route_select[o][WEST_FIRST + t]}});
        end
        if (o / TRACKS == SIDE_EAST) begin
          output_token[o] = output_token[o] | east_feed_token_gated[o - EAST_FIRST];
        end
      end else begin
        for (int s = 0; s < SIDE_PORTS; s++) begin
          output_token[o] = output_token[o] | (source_token[s] & {TOKEN_WIDTH{route_select[o][s]}});
        end
      end
    end
  end

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      selected_valid[o] = output_token[o][DATA_WIDTH];
    end
  end

  assign output_valid = selected_valid & ~taken;

  // fork ready
  // A branch holds its source back while it is neither ready nor taken, and a branch over a cut arc holds it back
  // for good. Side-to-side arcs see the branch's readiness only through the strap gates.
  assign ready_or_taken = output_ready | taken;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (o < SIDE_PORTS && s < SIDE_PORTS) begin
          arc_ready[o][s] = 1'b0;
          if (s / TRACKS == SIDE_WEST) begin
            arc_ready[o][s] = arc_ready[o][s] | ready_west_gated[o];
          end
          if (o / TRACKS == SIDE_EAST) begin
            arc_ready[o][s] = arc_ready[o][s] | ready_east_gated[o - EAST_FIRST];
          end
        end else begin
          arc_ready[o][s] = ready_or_taken[o];
        end
        holding[o][s] = route_select[o][s] && !arc_ready[o][s];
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
  // A source holds its valid until it transfers, so a branch has taken the token exactly when the source is valid,
  // the branch is ready or taken, and the source does not transfer.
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
