// Sizes and fixed codes shared by the units of tambour_pmd
package tambour_pmd_pkg;

  // datapath
  localparam int ANTENNAS = 4;
  localparam int COMBINER_LANES = 4;
  localparam int SAMPLE_BITS = 12;
  localparam int LLR_BITS = 4;
  localparam int LLRS_PER_SUBCARRIER = 6;
  localparam int SUBCARRIER_BITS = LLR_BITS * LLRS_PER_SUBCARRIER;

  // soft buffer
  localparam int SUBCARRIERS_PER_WORD = 5;
  localparam int WORD_BITS = 128;
  localparam int TAG_LSB = 120;
  localparam int PAIRS = 5;
  localparam int BANKS = 2 * PAIRS;
  localparam int BANK_ROWS = 256;
  localparam int RING_WORDS = BANKS * BANK_ROWS;
  localparam int ADDR_BITS = 12;
  localparam int FIFO_WORDS = 8;
  localparam int READ_LATENCY = 5;
  localparam logic [ADDR_BITS-1:0] POINTER_RESYNC = 12'hFFF;

  // register ring
  localparam int RING_ADDR_BITS = 16;
  localparam int RING_DATA_BITS = 32;
  localparam logic [11:0] RING_WINDOW = 12'h500;
  localparam logic [3:0] REG_CAPABILITY = 4'h0;
  localparam logic [3:0] REG_CONTROL = 4'h1;
  localparam logic [3:0] REG_CONFIG = 4'h2;
  localparam logic [3:0] REG_STATUS = 4'h3;
  localparam logic [3:0] REG_ERRORS = 4'h4;

  // error and event bits, as in the ERRORS register
  localparam int EVENT_BITS = 8;
  localparam int EV_READ_RANGE = 0;
  localparam int EV_SHORT_SYMBOL = 1;
  localparam int EV_LONG_SYMBOL = 2;
  localparam int EV_INDEX_RANGE = 3;
  localparam int EV_RELEASE_RANGE = 4;
  localparam int EV_CORE_RESET = 5;
  localparam int EV_CONFIG_REFUSED = 6;

  // test
  localparam int SCAN_CHAINS = 12;

endpackage
