package squilla_pkg;

  // block size
  localparam int PORTS = 4;
  localparam int LANES_PER_PORT = 4;
  localparam int LANE_BITS = 40;

  // memories
`ifdef SQUILLA_FMT_1K
  localparam int VEC_DEPTH = 1024;
`else
  localparam int VEC_DEPTH = 512;
`endif
  localparam int VEC_ADDR_BITS = $clog2(VEC_DEPTH);
  localparam int TABLE_DEPTH = 64;
  localparam int TABLE_ADDR_BITS = 6;

  // link and fifo
  localparam int FIFO_DEPTH = 16;
  localparam int LINK_CREDITS = 16;

  // scan chains
  localparam int PORT_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + PORTS * PORT_SCAN_CHAINS;

  // slot kinds at the ordered-set inserter
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_SKIP = 2'd2;
  localparam logic [1:0] KIND_TRAIN = 2'd3;

  // coding modes
  localparam logic MODE_8B10B = 1'b0;
  localparam logic MODE_128B130B = 1'b1;

endpackage
