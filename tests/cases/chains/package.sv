package cgra_pkg;
  localparam int TILE_ROWS = 2;
  localparam int TILE_COLUMNS = 4;
  localparam int TILE_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = 1;
endpackage
