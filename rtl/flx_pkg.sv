package flx_pkg;

  // divider lanes per quadrant: 1, 2 or 4
  localparam int LANES = 1;

  // pixel state
  localparam int ADDR_W = 10;
  localparam int TIME_W = 16;
  localparam int SUM_W = 30;
  localparam int COUNT_W = 14;
  localparam int DEAD_W = 16;
  localparam int FLUX_W = 16;
  localparam int PIXELS = 1024;
  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;

  // banks
  localparam int BANKS = 4;
  localparam int BANK_ADDR_W = 8;
  localparam int WORD_W = 64;

  // result link
  localparam int INDEX_W = ADDR_W - $clog2(LANES);
  localparam int LINK_W = FLUX_W * LANES;

  // frame buffer
  localparam int FRAME_WORD_W = 128;
  localparam int FRAME_ADDR_W = 8;
  localparam int FRAME_WORDS = 512;

  // status counters
  localparam int COUNTER_W = 32;

  // scan chains: partition chain 0 on evt_clk, 1 to 4 on core_clk
  localparam int QUADRANT_CHAINS = 5;
  // top's own chains: 0 and 1 core_clk, 2 cfg_clk, 3 out_clk
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = TOP_CHAINS + 4 * QUADRANT_CHAINS;

endpackage
