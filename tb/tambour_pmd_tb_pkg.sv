// Stimulus types and helpers of the tambour_pmd testbench
package tambour_pmd_tb_pkg;

  localparam int RING_WORDS = 2560;
  localparam int POINTER_RESYNC = 4095;

  // register ring
  localparam logic [15:0] ADDR_CAPABILITY = 16'h5000;
  localparam logic [15:0] ADDR_CONTROL = 16'h5001;
  localparam logic [15:0] ADDR_CONFIG = 16'h5002;
  localparam logic [15:0] ADDR_STATUS = 16'h5003;
  localparam logic [15:0] ADDR_ERRORS = 16'h5004;
  localparam logic [31:0] CAPABILITY_VALUE = 32'h0A00_0A54;
  localparam logic [31:0] CONFIG_RESET = 32'h0002_6400;

  localparam int ERR_READ_RANGE = 0;
  localparam int ERR_SHORT_SYMBOL = 1;
  localparam int ERR_LONG_SYMBOL = 2;
  localparam int ERR_INDEX_RANGE = 3;
  localparam int ERR_RELEASE_RANGE = 4;
  localparam int ERR_CORE_RESET = 5;
  localparam int ERR_CONFIG_REFUSED = 6;

  // noise of a segment drawn from its SINR over a strong channel
  localparam int NOISE_STRONG = -2;

  // 12-bit field of -2048 on every antenna
  localparam logic [47:0] MARKER = {4{12'h800}};

  // what a symbol segment carries
  typedef enum int {
    PROFILE_RANDOM,     // 64QAM through a random channel with noise
    PROFILE_MARKER,     // as random, with the marker on every dropped position
    PROFILE_EXTREME,    // directed corner values per subcarrier
    PROFILE_SINR_STEP,  // clean channel, SINR set per symbol
    PROFILE_UNIFORM     // every field uniform over its range
  } profile_t;

  typedef enum int {
    SEGMENT_SYMBOL,
    SEGMENT_GAP
  } segment_kind_t;

  typedef struct {
    segment_kind_t kind;
    int            symbol;     // rx_symbol on the first beat
    int            subframe;   // rx_subframe on the first beat
    int            layout_symbol;  // symbol index whose positions the stimulus follows
    int            beats;      // beats of a symbol, or idle cycles of a gap
    int            n_rb;
    int            non_mbsfn;
    profile_t      profile;
    int            noise;      // noise variance, or -1 to derive it from sinr_db
    real           sinr_db;
    int            spacing;    // idle cycles after every beat
  } segment_t;

  typedef struct {
    int            group_subframe;
    int            words;
    int            subcarriers;
  } group_t;

  // configuration as the bench believes it
  typedef struct {
    int area_id;
    int n_rb;
    int non_mbsfn;
  } config_t;

  function automatic logic [31:0] config_word(config_t cfg);
    return {14'd0, cfg.non_mbsfn[1:0], 1'b0, cfg.n_rb[6:0], cfg.area_id[7:0]};
  endfunction

  // distance from a to b in ring order
  function automatic int ring_distance(int a, int b);
    return (b - a + RING_WORDS) % RING_WORDS;
  endfunction

  function automatic int ring_next(int a, int step);
    return (a + step) % RING_WORDS;
  endfunction

  function automatic int ring_back(int a, int step);
    return (a - step + 2 * RING_WORDS) % RING_WORDS;
  endfunction

  function automatic int bank_of(int address);
    return 2 * (address >> 9) + (address & 1);
  endfunction

  // data subcarriers of a subframe, counted from the frame structure
  function automatic int data_per_subframe(int n_rb, int non_mbsfn);
    return 12 * n_rb * (12 - non_mbsfn) - 3 * 6 * n_rb;
  endfunction

  // reference-signal and non-MBSFN positions, written out per symbol
  function automatic bit is_dropped(int symbol, int k, int non_mbsfn);
    if (symbol < non_mbsfn) begin
      return 1'b1;
    end
    case (symbol)
      2, 10: return (k % 2) == 0;
      6: return (k % 2) == 1;
      default: return 1'b0;
    endcase
  endfunction

  // xorshift generator, so that every simulator draws the same stimulus
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) begin
        state = 32'h1234_5678;
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in lo..hi
    function int range(int lo, int hi);
      int unsigned span;
      span = hi - lo + 1;
      return lo + int'(next() % span);
    endfunction

    function real uniform();
      return real'(next() >> 8) / 16777216.0;
    endfunction

    // unit-variance Gaussian from four uniforms
    function real gauss();
      real sum;
      sum = 0.0;
      repeat (4) begin
        sum += uniform();
      end
      return (sum - 2.0) * 1.7320508;
    endfunction
  endclass

  function automatic logic [11:0] clamp12(real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 2047) begin
      rounded = 2047;
    end
    if (rounded < -2047) begin
      rounded = -2047;
    end
    return rounded[11:0];
  endfunction

  function automatic int field12(logic [47:0] bus, int antenna);
    logic [11:0] value;
    value = bus[12*antenna +: 12];
    return int'(signed'(value));
  endfunction

endpackage
