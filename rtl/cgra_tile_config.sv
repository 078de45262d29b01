module cgra_tile_config import cgra_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [RING_WIDTH-1:0] write_address,
  input  logic [RING_WIDTH-1:0] write_data,
  input  logic [RING_WIDTH-1:0] read_address,
  output logic [RING_WIDTH-1:0] read_data,
  input  logic idle,
  output logic [OUTPUTS-1:0][SOURCES-1:0] route_select,
  output pe_config_t [PE_COUNT-1:0] pe_config
);

  localparam int OFFSET_WIDTH = $clog2(PE_REGISTER_SPAN);
  localparam int BLOCK_WIDTH = RING_WIDTH - OFFSET_WIDTH;
  localparam logic [BLOCK_WIDTH-1:0] PE_BLOCK = TILE_PE_BASE[RING_WIDTH-1:OFFSET_WIDTH];
  localparam int ENABLE_BIT = 7;
  localparam logic [OFFSET_WIDTH-1:0] OPERATION_OFFSET = 0;
  localparam logic [OFFSET_WIDTH-1:0] CONTROL_OFFSET = 1;
  localparam logic [OFFSET_WIDTH-1:0] SHIFT_OFFSET = 2;
  localparam logic [OFFSET_WIDTH-1:0] COUNT_OFFSET = 3;
  localparam logic [OFFSET_WIDTH-1:0] COEFFICIENT_LOW_OFFSET = 4;
  localparam logic [OFFSET_WIDTH-1:0] COEFFICIENT_HIGH_OFFSET = 5;
  localparam logic [OFFSET_WIDTH-1:0] CONSTANT_LOW_OFFSET = 6;
  localparam logic [OFFSET_WIDTH-1:0] CONSTANT_HIGH_OFFSET = 7;

  route_config_t [OUTPUTS-1:0] routes;
  logic [OUTPUTS-1:0] route_write;
  logic [SOURCES-1:0] select_decoded;
  logic route_gate_enable;
  logic route_clk;
  logic [PE_COUNT-1:0] pe_write;
  logic [PE_COUNT-1:0] pe_gate_enable;
  logic [PE_COUNT-1:0] pe_clk;
  logic [OFFSET_WIDTH-1:0] write_offset;
  logic [OFFSET_WIDTH-1:0] read_offset;
  logic [OUTPUTS-1:0][RING_WIDTH-1:0] route_bytes;
  logic [PE_COUNT-1:0][PE_REGISTER_SPAN-1:0][RING_WIDTH-1:0] pe_bytes;
  logic [RING_WIDTH-1:0] status_byte;

  // route write decode
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      route_write[o] = write_enable && write_address == TILE_ROUTE_BASE + RING_WIDTH'(o);
    end
  end

  // one-hot select, decoded on write
  // The switch box takes its source selects already decoded and gated by the
  // enable bit, which keeps the decode out of its side-to-side paths.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      select_decoded[s] = write_data[ENABLE_BIT] && write_data[SELECT_WIDTH-1:0] == SELECT_WIDTH'(s);
    end
  end

  // route registers
  assign route_gate_enable = |route_write || !rst_n;

  clock_gate u_route_gate (
    .clk(clk),
    .enable(route_gate_enable),
    .test_enable(scan_en),
    .gated_clk(route_clk)
  );

  always_ff @(posedge route_clk) begin
    if (!rst_n) begin
      routes <= '0;
      route_select <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (route_write[o]) begin
          routes[o].enable <= write_data[ENABLE_BIT];
          routes[o].select <= write_data[SELECT_WIDTH-1:0];
          route_select[o] <= select_decoded;
        end
      end
    end
  end

  // pe registers
  assign write_offset = write_address[OFFSET_WIDTH-1:0];

  for (genvar k = 0; k < PE_COUNT; k++) begin : g_pe
    pe_config_t settings;

    assign pe_write[k] = write_enable && write_address[RING_WIDTH-1:OFFSET_WIDTH] == PE_BLOCK + BLOCK_WIDTH'(k);
    assign pe_gate_enable[k] = pe_write[k] || !rst_n;

    clock_gate u_gate (
      .clk(clk),
      .enable(pe_gate_enable[k]),
      .test_enable(scan_en),
      .gated_clk(pe_clk[k])
    );

    always_ff @(posedge pe_clk[k]) begin
      if (!rst_n) begin
        settings <= '0;
      end else if (pe_write[k]) begin
        case (write_offset)
          OPERATION_OFFSET: settings.operation <= write_data[2:0];
          CONTROL_OFFSET: begin
            settings.b_constant <= write_data[0];
            settings.coefficient_select <= write_data[1];
            settings.result_enable <= write_data[2];
            settings.forward_enable <= write_data[3];
          end
          SHIFT_OFFSET: settings.shift <= write_data[SHIFT_WIDTH-1:0];
          COUNT_OFFSET: settings.count <= write_data;
          COEFFICIENT_LOW_OFFSET: settings.coefficient[7:0] <= write_data;
          COEFFICIENT_HIGH_OFFSET: settings.coefficient[15:8] <= write_data;
          CONSTANT_LOW_OFFSET: settings.constant[7:0] <= write_data;
          CONSTANT_HIGH_OFFSET: settings.constant[15:8] <= write_data;
        endcase
      end
    end

    assign pe_config[k] = settings;
  end

  // read back
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      route_bytes[o] = '0;
      route_bytes[o][ENABLE_BIT] = routes[o].enable;
      route_bytes[o][SELECT_WIDTH-1:0] = routes[o].select;
    end
  end

  always_comb begin
    for (int k = 0; k < PE_COUNT; k++) begin
      pe_bytes[k] = '0;
      pe_bytes[k][OPERATION_OFFSET][2:0] = pe_config[k].operation;
      pe_bytes[k][CONTROL_OFFSET][0] = pe_config[k].b_constant;
      pe_bytes[k][CONTROL_OFFSET][1] = pe_config[k].coefficient_select;
      pe_bytes[k][CONTROL_OFFSET][2] = pe_config[k].result_enable;
      pe_bytes[k][CONTROL_OFFSET][3] = pe_config[k].forward_enable;
      pe_bytes[k][SHIFT_OFFSET][SHIFT_WIDTH-1:0] = pe_config[k].shift;
      pe_bytes[k][COUNT_OFFSET] = pe_config[k].count;
      pe_bytes[k][COEFFICIENT_LOW_OFFSET] = pe_config[k].coefficient[7:0];
      pe_bytes[k][COEFFICIENT_HIGH_OFFSET] = pe_config[k].coefficient[15:8];
      pe_bytes[k][CONSTANT_LOW_OFFSET] = pe_config[k].constant[7:0];
      pe_bytes[k][CONSTANT_HIGH_OFFSET] = pe_config[k].constant[15:8];
    end
  end

  assign status_byte = {idle, 3'b000, 4'(PE_COUNT)};
  assign read_offset = read_address[OFFSET_WIDTH-1:0];

  always_comb begin
    read_data = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (read_address == TILE_ROUTE_BASE + RING_WIDTH'(o)) begin
        read_data = route_bytes[o];
      end
    end
    if (read_address == TILE_STATUS_ADDRESS) begin
      read_data = status_byte;
    end
    for (int k = 0; k < PE_COUNT; k++) begin
      if (read_address[RING_WIDTH-1:OFFSET_WIDTH] == PE_BLOCK + BLOCK_WIDTH'(k)) begin
        read_data = pe_bytes[k][read_offset];
      end
    end
  end

endmodule
