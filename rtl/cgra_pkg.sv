package cgra_pkg;

  // array size
  localparam int PE_COUNT = 5;
  localparam int TILE_ROWS = 2;
  localparam int TILE_COLUMNS = 4;

  // datapath
  localparam int DATA_WIDTH = 16;
  localparam int PRODUCT_WIDTH = 32;
  localparam int ACC_WIDTH = 40;
  localparam int SHIFT_WIDTH = 5;
  localparam int PE_PIPELINE_STAGES = 3;

  // switch box
  localparam int SIDES = 4;
  localparam int TRACKS = 2;
  localparam int SIDE_PORTS = SIDES * TRACKS;
  localparam int PE_PORTS = 2 * PE_COUNT;
  localparam int SOURCES = SIDE_PORTS + PE_PORTS;
  localparam int OUTPUTS = SIDE_PORTS + PE_PORTS;
  localparam int SELECT_WIDTH = $clog2(SOURCES);
  localparam int SIDE_NORTH = 0;
  localparam int SIDE_EAST = 1;
  localparam int SIDE_SOUTH = 2;
  localparam int SIDE_WEST = 3;

  // configuration ring
  localparam int RING_WIDTH = 8;
  localparam int RING_NODES = 1 + TILE_ROWS * TILE_COLUMNS;
  localparam int CLEAR_CYCLES = 4;
  localparam int RING_LATENCY = 16;
  localparam int CAPTURE_WAIT_CYCLES = 24;

  // stream ports
  localparam int STREAM_WIDTH = 32;
  localparam int STREAM_FIFO_DEPTH = 16;

  // scan chains, set from the first synthesis
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 2;
  localparam int CLUSTER_SCAN_CHAINS = TILE_COLUMNS * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int SHIFT_GROUPS = 1 + TILE_COLUMNS;

  // tile register map
  localparam logic [7:0] TILE_ROUTE_BASE = 8'h00;
  localparam logic [7:0] TILE_STATUS_ADDRESS = 8'h1f;
  localparam logic [7:0] TILE_PE_BASE = 8'h20;
  localparam int PE_REGISTER_SPAN = 8;

  // node 0 register map
  localparam logic [7:0] CONTROL_ADDRESS = 8'h00;
  localparam logic [7:0] STATUS_ADDRESS = 8'h01;
  localparam logic [7:0] STREAM_ADDRESS = 8'h02;
  localparam logic [7:0] IDENTITY_ADDRESS = 8'h03;
  localparam logic [7:0] LEVEL_BASE_ADDRESS = 8'h04;

  // ring operations and reply status
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_LATE = 2'd3;

  // PE operations
  localparam logic [2:0] PE_OP_PASS = 3'd0;
  localparam logic [2:0] PE_OP_ADD = 3'd1;
  localparam logic [2:0] PE_OP_SUB = 3'd2;
  localparam logic [2:0] PE_OP_MUL = 3'd3;
  localparam logic [2:0] PE_OP_TAP = 3'd4;
  localparam logic [2:0] PE_OP_MAC = 3'd5;

  typedef struct packed {
    logic [2:0] operation;
    logic b_constant;
    logic coefficient_select;
    logic result_enable;
    logic forward_enable;
    logic [SHIFT_WIDTH-1:0] shift;
    logic [7:0] count;
    logic [DATA_WIDTH-1:0] coefficient;
    logic [DATA_WIDTH-1:0] constant;
  } pe_config_t;

  typedef struct packed {
    logic enable;
    logic [SELECT_WIDTH-1:0] select;
  } route_config_t;

  // PE datapath, wide enough for B << 31 plus a product
  localparam int PE_SUM_WIDTH = DATA_WIDTH + 2 ** SHIFT_WIDTH;

  // stream FIFO level and pointers
  localparam int STREAM_LEVEL_WIDTH = $clog2(STREAM_FIFO_DEPTH + 1);
  localparam int STREAM_POINTER_WIDTH = $clog2(STREAM_FIFO_DEPTH);

  // capture wait counter
  localparam int CAPTURE_COUNT_WIDTH = $clog2(CAPTURE_WAIT_CYCLES);

  // ring controller
  localparam int EXTERNAL_FRAME_BYTES = 5;
  localparam int INTERNAL_FRAME_BYTES = 4;
  localparam logic [3:0] IDENTITY_REVISION = 4'd1;

endpackage
