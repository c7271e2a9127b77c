// Status handshake of tambour_pmd across core resets, at any ring_clk period
`timescale 1ns/1ps

module tambour_pmd_status_tb;
  import tambour_pmd_tb_pkg::*;

  // ports
  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;

  logic          rx_valid = 1'b0;
  logic          rx_ready;
  logic          rx_first = 1'b0;
  logic [3:0]    rx_symbol = '0;
  logic [3:0]    rx_subframe = '0;
  logic [47:0]   rx_y_re = '0;
  logic [47:0]   rx_y_im = '0;
  logic [47:0]   rx_h_re = '0;
  logic [47:0]   rx_h_im = '0;
  logic [15:0]   rx_noise_var = '0;

  logic          dec_rd_valid = 1'b0;
  logic [11:0]   dec_rd_addr = '0;
  logic [127:0]  dec_rd_data;
  logic          dec_rd_data_valid;
  logic [11:0]   dec_wr_ptr;
  logic [11:0]   dec_release_ptr = '0;

  logic          ring_in_valid = 1'b0;
  logic          ring_in_write = 1'b0;
  logic          ring_in_done = 1'b0;
  logic [15:0]   ring_in_addr = '0;
  logic [31:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic          ring_out_write;
  logic          ring_out_done;
  logic [15:0]   ring_out_addr;
  logic [31:0]   ring_out_data;

  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [11:0]   scan_in = '0;
  logic [11:0]   scan_out;

  tambour_pmd dut (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_first          (rx_first),
    .rx_symbol         (rx_symbol),
    .rx_subframe       (rx_subframe),
    .rx_y_re           (rx_y_re),
    .rx_y_im           (rx_y_im),
    .rx_h_re           (rx_h_re),
    .rx_h_im           (rx_h_im),
    .rx_noise_var      (rx_noise_var),
    .dec_rd_valid      (dec_rd_valid),
    .dec_rd_addr       (dec_rd_addr),
    .dec_rd_data       (dec_rd_data),
    .dec_rd_data_valid (dec_rd_data_valid),
    .dec_wr_ptr        (dec_wr_ptr),
    .dec_release_ptr   (dec_release_ptr),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_done      (ring_in_done),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_done     (ring_out_done),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // run options
  real         ring_period_ns = 10.0;
  real         core_period_ns = 0.9042;
  int unsigned seed = 1;
  localparam real SYNCHRONIZER_MARGIN_NS = 0.005;
  localparam real NEVER_NS = 1.0e30;
  localparam int RESETS = 20;
  localparam int SHORTEST_RESET = 16;
  localparam int STREAM_RB = 6;
  localparam int BEATS_PER_SYMBOL = 12 * STREAM_RB;
  localparam logic [11:0] RANGE_ADDRESS = 12'd2600;
  localparam config_t STREAM_CONFIG = '{area_id: 77, n_rb: STREAM_RB, non_mbsfn: 1};

  function automatic void read_options();
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
  endfunction

  // Delays round to whole picoseconds, so both periods are even numbers of ps. The ring clock
  // starts at an odd offset from the core clock's rising edges, so that the two never meet.
  function automatic real ring_offset_ns();
    int core_half_ps;
    core_half_ps = $rtoi(core_period_ns * 500.0 + 0.5);
    return ((1303 - core_half_ps) % 2 != 0) ? 1.303 : 1.304;
  endfunction

  // clocks
  initial begin
    read_options();
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    read_options();
    #(ring_offset_ns());
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period_ns / 2.0);
    end
  end

  // periods as the clocks run, after rounding
  real core_edge_ns = -1.0;
  real core_period_seen_ns = 0.0;
  real ring_edge_ns = -1.0;
  real ring_period_seen_ns = 0.0;

  function automatic real core_period_long();
    return core_period_seen_ns > core_period_ns ? core_period_seen_ns : core_period_ns;
  endfunction

  function automatic real core_period_short();
    return (core_period_seen_ns > 0.0 && core_period_seen_ns < core_period_ns) ? core_period_seen_ns : core_period_ns;
  endfunction

  function automatic real ring_period_long();
    return ring_period_seen_ns > ring_period_ns ? ring_period_seen_ns : ring_period_ns;
  endfunction

  function automatic real ring_period_short();
    return (ring_period_seen_ns > 0.0 && ring_period_seen_ns < ring_period_ns) ? ring_period_seen_ns : ring_period_ns;
  endfunction

  function automatic real status_bound_ns();
    return 9.0 * ring_period_long() + 6.0 * core_period_long() + SYNCHRONIZER_MARGIN_NS;
  endfunction

  function automatic real event_bound_ns();
    return 9.0 * ring_period_long() + 8.0 * core_period_long() + SYNCHRONIZER_MARGIN_NS;
  endfunction

  // reset under test; reset 0 is the power-on reset
  int          reset_number = 0;
  bit          reset_open = 1'b0;
  int          reset_low_edges = 0;
  real         fall_after_ring_ns = 0.0;
  real         effect_ns = NEVER_NS;
  real         end_ns = NEVER_NS;
  real         earliest_ns = NEVER_NS;
  real         latest_ns = NEVER_NS;
  logic [11:0] pointer_at_effect = '0;
  bit          held_known = 1'b0;
  logic [31:0] held_status = '0;
  bit          held_visible = 1'b0;
  logic [31:0] window_status = '0;
  int          early_copies = 0;
  real         early_copy_ns = 0.0;
  bit          word_seen = 1'b0;
  real         word_low_ns = 0.0;
  real         word_high_ns = 0.0;
  real         status_late_ns = -1.0;
  bit          event_seen = 1'b0;
  real         event_low_ns = 0.0;
  real         event_high_ns = 0.0;
  real         event_late_ns = -1.0;
  real         planned_copy_ns = 0.0;

  // phase of each reset against the handshake, for the closing summary
  real         reset_phase[$];
  int          resets_with_early_copy = 0;

  // failure reporting
  int failures = 0;

  function automatic string reset_text();
    if (reset_number == 0) begin
      return "power-on reset";
    end
    return $sformatf("reset %0d (core_rst_n low %0d edges, fell %0.3f ns after a ring_clk edge)",
                     reset_number, reset_low_edges, fall_after_ring_ns);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL ring %0.3f ns, core %0.4f ns, %s: %s", ring_period_ns, core_period_ns, reset_text(), message);
    end
  endfunction

  function automatic void note(string message);
    $display("note %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string after_end(real time_ns);
    if (end_ns >= NEVER_NS) begin
      return $sformatf("%0.3f ns, %0.3f ns after the reset took effect", time_ns, time_ns - effect_ns);
    end
    return $sformatf("%0.3f ns, R + %0.3f ns", time_ns, time_ns - end_ns);
  endfunction

  // dec_wr_ptr as it moved, for the age of the pointer that STATUS shows
  typedef struct {
    logic [11:0] value;
    real         start_ns;
  } pointer_step_t;

  pointer_step_t pointer_steps[$];

  // The fields are set one by one, because one simulator truncates a real member of a structure literal.
  always @(dec_wr_ptr) begin
    pointer_step_t step;
    if (!$isunknown(dec_wr_ptr)) begin
      step.value = dec_wr_ptr;
      step.start_ns = $realtime;
      pointer_steps.push_back(step);
    end
  end

  function automatic logic [11:0] pointer_before(real time_ns);
    for (int index = pointer_steps.size() - 1; index >= 0; index--) begin
      if (pointer_steps[index].start_ns < time_ns) begin
        return pointer_steps[index].value;
      end
    end
    return 12'hFFF;
  endfunction

  // core clock: reset timing, causes of READ_RANGE, the decoder and the stream
  int          core_low_edges = 0;
  int          core_high_edges = 0;
  bit          flags_steady = 1'b0;
  int          release_drive = 0;
  real         zero_sampled_ns = 0.0;
  bit          range_read_request = 1'b0;

  bit          stream_on = 1'b0;
  int          stream_beat = 0;
  int          stream_symbol = 0;
  int          stream_subframe = 0;
  random_source stream_rng;
  random_source filler_rng;
  random_source sweep_rng;

  // READ_RANGE as the bench expects it
  typedef enum int {
    RANGE_IDLE,      // reads 0
    RANGE_PENDING,   // a cause was sampled, and ERRORS must show it by its bound
    RANGE_SET,       // landed, reads 1 until cleared
    RANGE_GONE       // lost to a core reset; it must not land any more
  } range_state_t;

  range_state_t range_state = RANGE_IDLE;
  real          range_cause_ns = 0.0;

  function automatic void core_reset_timing();
    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 3) begin
        effect_ns = $realtime;
        pointer_at_effect = pointer_before($realtime);
        flags_steady = 1'b0;
      end
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000) begin
        core_high_edges++;
      end
      if (core_high_edges == 5) begin
        end_ns = $realtime;
        earliest_ns = end_ns + 64.0 * core_period_short();
        latest_ns = end_ns + (64.0 * core_period_long() > 5.0 * ring_period_long() ? 64.0 * core_period_long()
                                                                                     : 5.0 * ring_period_long())
                    + 4.0 * ring_period_long() + SYNCHRONIZER_MARGIN_NS;
      end
    end
  endfunction

  // The block samples dec_rd_valid at this edge: a read beyond the ring is the cause of READ_RANGE.
  function automatic void range_cause();
    if (dec_rd_valid === 1'b1 && dec_rd_addr >= 12'(RING_WORDS)) begin
      range_cause_ns = $realtime;
      if (range_state != RANGE_SET) begin
        range_state = RANGE_PENDING;
      end
    end
  endfunction

  // start-up answers, then every written word is released at once
  function automatic void decoder_step();
    if (dec_wr_ptr === 12'(POINTER_RESYNC)) begin
      release_drive = POINTER_RESYNC;
    end else if (release_drive == POINTER_RESYNC && dec_wr_ptr === 12'd0) begin
      release_drive = 0;
      zero_sampled_ns = $realtime + core_period_long();
    end else if (release_drive != POINTER_RESYNC && !$isunknown(dec_wr_ptr)) begin
      release_drive = int'(dec_wr_ptr);
    end
    dec_release_ptr <= 12'(release_drive);
    dec_rd_valid <= range_read_request;
    if (range_read_request) begin
      dec_rd_addr <= RANGE_ADDRESS;
    end
    range_read_request = 1'b0;
  endfunction

  // every symbol in full, one beat per cycle, subframe after subframe
  function automatic void stream_step();
    if (rx_valid === 1'b1 && rx_ready === 1'b1) begin
      stream_beat++;
      if (stream_beat == BEATS_PER_SYMBOL) begin
        stream_beat = 0;
        stream_symbol = (stream_symbol + 1) % 12;
        if (stream_symbol == 0) begin
          stream_subframe = (stream_subframe + 1) % 10;
        end
      end
    end
    rx_valid <= stream_on;
    if (stream_on) begin
      rx_first <= stream_beat == 0;
      rx_symbol <= 4'(stream_symbol);
      rx_subframe <= 4'(stream_subframe);
      rx_noise_var <= 16'd300;
      rx_y_re <= 48'({stream_rng.next(), stream_rng.next()});
      rx_y_im <= 48'({stream_rng.next(), stream_rng.next()});
      rx_h_re <= {4{12'd700}};
      rx_h_im <= {4{12'hD00}};
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_edge_ns >= 0.0) begin
      core_period_seen_ns = $realtime - core_edge_ns;
    end
    core_edge_ns = $realtime;
    core_reset_timing();
    range_cause();
    decoder_step();
    stream_step();
  end

  // register ring: one packet in every ring cycle
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    bit          expect_done;
    longint      sample_edge;
    real         sample_ns;
  } packet_t;

  longint      ring_edge = 0;
  int          ring_high_edges = 0;
  packet_t     in_flight[$];
  packet_t     sequencer_writes[$];
  int          writes_done = 0;
  bit          focus_status = 1'b0;
  bit          errors_read_wanted = 1'b0;
  int          poll_slot = 0;

  // clears of ERRORS bits: each waits until no copy can still carry its event
  logic [31:0] clear_bits = '0;
  real         clear_not_before_ns[7] = '{default: 0.0};
  real         cleared_sample_ns[7] = '{default: -1.0};

  function automatic packet_t make_packet(bit write, logic [15:0] address, logic [31:0] data);
    packet_t packet;
    packet.write = write;
    packet.address = address;
    packet.data = data;
    packet.expect_done = 1'b1;
    packet.sample_edge = 0;
    packet.sample_ns = 0.0;
    return packet;
  endfunction

  function automatic void request_clear(int bit_index, real not_before_ns);
    clear_bits[bit_index] = 1'b1;
    clear_not_before_ns[bit_index] = not_before_ns;
  endfunction

  function automatic logic [31:0] clears_due(real sample_ns);
    logic [31:0] due;
    due = '0;
    for (int index = 0; index < 7; index++) begin
      if (clear_bits[index] && sample_ns >= clear_not_before_ns[index]) begin
        due[index] = 1'b1;
      end
    end
    return due;
  endfunction

  // STATUS readings: the last value and the ring edges at which it changed
  logic [31:0] status_value = '0;
  bit          status_known = 1'b0;
  real         status_sample_ns = -1.0;
  real         status_change_ns = -1.0;
  real         status_change_before_ns = -1.0;
  int          status_changes = 0;
  bit          status_change_in_focus = 1'b0;
  real         change_gaps[$];

  // CORE_RESET as the bench expects it
  typedef enum int {
    CORE_RESET_CLEAR,
    CORE_RESET_AWAITED,
    CORE_RESET_SET
  } core_reset_state_t;

  core_reset_state_t core_reset_state = CORE_RESET_AWAITED;
  real               errors_zero_ns = 0.0;

  // a word latched after the reset: the start-up value 4095, or 0 while the stream is stopped
  function automatic bit word_after_reset(logic [31:0] word);
    if (word[31:19] != 0 || word[15:12] != 0) begin
      return 1'b0;
    end
    if (word[11:0] == 12'(POINTER_RESYNC)) begin
      return word[18] == 1'b0;
    end
    return word[11:0] == 12'd0;
  endfunction

  function automatic bit post_reset_pointer(logic [31:0] word);
    return word[11:0] == 12'(POINTER_RESYNC) || word[11:0] == 12'd0;
  endfunction

  // a word the core held before the reset: its pointer lies between the held copy's and dec_wr_ptr as
  // the reset took effect
  function automatic bit word_before_reset(logic [31:0] prior, logic [31:0] word);
    int first;
    int last;
    int pointer;
    first = int'(prior[11:0]);
    last = int'(pointer_at_effect);
    pointer = int'(word[11:0]);
    if (word[31:19] != 0 || word[15:12] != 0 || word[16] != prior[16] || word[18] != prior[18]) begin
      return 1'b0;
    end
    if (first >= RING_WORDS || last >= RING_WORDS) begin
      return pointer == first || pointer == last;
    end
    return ring_distance(first, pointer) <= ring_distance(first, last);
  endfunction

  // Outside a reset, the pointer in STATUS must be one that dec_wr_ptr held no longer than the bound
  // ago. A change between the reset's effect and the first latch after it has until the first copy's
  // bound instead.
  function automatic void check_status_normal(real sample_ns, logic [31:0] word);
    int   found;
    real  left_ns;
    real  deadline_ns;
    if (word[31:19] != 0 || word[15:12] != 0) begin
      fail($sformatf("STATUS reads %h at %0.3f ns, with bits set that the register does not have", word, sample_ns));
      return;
    end
    found = -1;
    for (int index = pointer_steps.size() - 1; index >= 0; index--) begin
      if (pointer_steps[index].start_ns <= sample_ns && pointer_steps[index].value == word[11:0]) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("STATUS reads %h at %0.3f ns: dec_wr_ptr never was %0d before then", word, sample_ns, word[11:0]));
      return;
    end
    left_ns = NEVER_NS;
    if (found + 1 < pointer_steps.size() && pointer_steps[found + 1].start_ns <= sample_ns) begin
      left_ns = pointer_steps[found + 1].start_ns;
    end
    if (left_ns < NEVER_NS && left_ns < effect_ns && sample_ns >= effect_ns) begin
      fail($sformatf("copied twice: STATUS went back to %h at %s, a word from before the reset, after the first new copy (dec_wr_ptr left %0d at %0.3f ns)",
                     word, after_end(sample_ns), word[11:0], left_ns));
      return;
    end
    deadline_ns = left_ns + status_bound_ns();
    if (left_ns >= effect_ns && left_ns <= latest_ns && latest_ns > deadline_ns) begin
      deadline_ns = latest_ns;
    end
    if (left_ns < NEVER_NS && sample_ns > deadline_ns) begin
      fail($sformatf("late: STATUS shows pointer %0d at %0.3f ns, %0.3f ns after dec_wr_ptr left it (bound 9 Tr + 6 Tc = %0.3f ns)",
                     word[11:0], sample_ns, sample_ns - left_ns, status_bound_ns()));
    end
    if (flags_steady && sample_ns < effect_ns && word[18:16] != 3'b111) begin
      fail($sformatf("STATUS reads %h at %0.3f ns: ENABLED, ACTIVE or READY fell with the block enabled and out of reset",
                     word, sample_ns));
    end
  endfunction

  // From the reset's effect to the first new copy, STATUS holds the last word copied before the
  // reset, except for one transfer from before it that may land up to three ring cycles after the effect.
  function automatic void check_status_in_reset(real sample_ns, logic [31:0] word);
    if (!held_known) begin
      held_status = status_value;
      held_known = 1'b1;
      held_visible = held_status[11:0] != 12'd0 && held_status[11:0] != 12'(POINTER_RESYNC);
      window_status = held_status;
    end
    if (word == window_status) begin
      if (held_visible && sample_ns >= latest_ns && status_late_ns < 0.0) begin
        status_late_ns = sample_ns;
      end
    end else if (post_reset_pointer(word)) begin
      word_seen = 1'b1;
      word_low_ns = status_sample_ns;
      word_high_ns = sample_ns;
      if (sample_ns < earliest_ns) begin
        fail($sformatf("early: the first new word %h was in STATUS at %s, before R + 64 Tc (%0.3f ns)",
                       word, after_end(sample_ns), 64.0 * core_period_short()));
      end
      if (!word_after_reset(word)) begin
        fail($sformatf("STATUS first copy after the reset reads %h, not a word latched after it", word));
      end
      if (status_late_ns >= 0.0) begin
        fail($sformatf("late: the first new word %h reached STATUS between %s and %0.3f ns; it was still missing at %s, bound R + %0.3f ns",
                       word, after_end(word_low_ns), sample_ns, after_end(status_late_ns), latest_ns - end_ns));
      end
    end else begin
      if (status_sample_ns > effect_ns + 3.0 * ring_period_long() + SYNCHRONIZER_MARGIN_NS) begin
        fail($sformatf("late: a word from before the reset (%h, held %h) landed after %0.3f ns and by %0.3f ns, more than 3 ring cycles after the reset took effect at %0.3f ns",
                       word, window_status, status_sample_ns, sample_ns, effect_ns));
      end else if (early_copies > 0) begin
        fail($sformatf("copied twice: a second transfer from before the reset (%h after %h) landed at %0.3f ns, %0.3f ns after the reset took effect",
                       word, window_status, sample_ns, sample_ns - effect_ns));
      end else if (!word_before_reset(held_status, word)) begin
        fail($sformatf("STATUS went from %h to %h at %0.3f ns, %0.3f ns after the reset took effect, not a word from before it (dec_wr_ptr %0d then)",
                       window_status, word, sample_ns, sample_ns - effect_ns, pointer_at_effect));
      end
      early_copies++;
      early_copy_ns = sample_ns;
    end
    if (word != window_status) begin
      errors_read_wanted = 1'b1;
    end
    window_status = word;
  endfunction

  function automatic void check_status(real sample_ns, logic [31:0] word);
    if (reset_open && sample_ns >= effect_ns && !word_seen) begin
      check_status_in_reset(sample_ns, word);
    end else begin
      check_status_normal(sample_ns, word);
    end
    // Between two copies the ring side sees the request fall and rise again, each through two flops,
    // so copies are at least four ring cycles apart.
    if (status_known && word != status_value) begin
      if (status_change_ns >= 0.0 && sample_ns - status_change_before_ns < 4.0 * ring_period_short() - SYNCHRONIZER_MARGIN_NS) begin
        fail($sformatf("copied too soon: STATUS changed to %h by %0.3f ns and to %h by %s, at most %0.3f ns apart, less than the 4 ring cycles of a four-phase handshake through two-flop synchronizers",
                       status_value, status_change_ns, word, after_end(sample_ns), sample_ns - status_change_before_ns));
      end
      if (!reset_open && focus_status && status_change_in_focus) begin
        change_gaps.push_back(sample_ns - status_change_ns);
      end
      status_changes++;
      status_change_ns = sample_ns;
      status_change_before_ns = status_sample_ns;
      status_change_in_focus = focus_status && !reset_open;
    end
    status_value = word;
    status_sample_ns = sample_ns;
    status_known = 1'b1;
  endfunction

  function automatic bit clear_pending_at(int bit_index, real sample_ns);
    return cleared_sample_ns[bit_index] >= 0.0 && sample_ns <= cleared_sample_ns[bit_index] + 1.5 * ring_period_long();
  endfunction

  function automatic void check_core_reset_bit(real sample_ns, bit value);
    if (clear_pending_at(ERR_CORE_RESET, sample_ns)) begin
      return;
    end
    if (value) begin
      case (core_reset_state)
        CORE_RESET_SET: begin
        end
        CORE_RESET_AWAITED: begin
          core_reset_state = CORE_RESET_SET;
          if (!reset_open) begin
            request_clear(ERR_CORE_RESET, sample_ns);
          end
          event_seen = 1'b1;
          event_low_ns = errors_zero_ns;
          event_high_ns = sample_ns;
          if (sample_ns < earliest_ns) begin
            fail($sformatf("early: CORE_RESET in ERRORS at %s, before R + 64 Tc (%0.3f ns)",
                           after_end(sample_ns), 64.0 * core_period_short()));
          end
          if (event_late_ns >= 0.0) begin
            fail($sformatf("late: CORE_RESET landed between %s and %0.3f ns; it was still 0 at %s, bound R + max(64 Tc, 5 Tr) + 4 Tr = R + %0.3f ns",
                           after_end(event_low_ns), sample_ns, after_end(event_late_ns), latest_ns - end_ns));
          end
        end
        default: begin
          fail($sformatf("copied twice: CORE_RESET set again at %0.3f ns, after its clear at %0.3f ns and before the next core reset",
                         sample_ns, cleared_sample_ns[ERR_CORE_RESET] + ring_period_ns));
          core_reset_state = CORE_RESET_SET;
          request_clear(ERR_CORE_RESET, sample_ns);
        end
      endcase
    end else begin
      if (core_reset_state == CORE_RESET_SET) begin
        fail($sformatf("CORE_RESET fell at %0.3f ns without a clear", sample_ns));
        core_reset_state = CORE_RESET_CLEAR;
      end
      if (core_reset_state == CORE_RESET_AWAITED && sample_ns >= latest_ns && event_late_ns < 0.0) begin
        event_late_ns = sample_ns;
      end
      errors_zero_ns = sample_ns;
    end
  endfunction

  // A READ_RANGE that a core reset overtook may be lost, or land with the transfer from before the
  // reset, but never after a read more than three ring cycles after the effect has shown it absent.
  function automatic void check_range_bit(real sample_ns, bit value);
    bit overtaken;
    if (clear_pending_at(ERR_READ_RANGE, sample_ns)) begin
      return;
    end
    overtaken = effect_ns < NEVER_NS && effect_ns > range_cause_ns && effect_ns < range_cause_ns + event_bound_ns();
    if (value) begin
      case (range_state)
        RANGE_SET: begin
        end
        RANGE_PENDING: begin
          range_state = RANGE_SET;
          request_clear(ERR_READ_RANGE, range_cause_ns + event_bound_ns());
        end
        RANGE_GONE: begin
          fail($sformatf("copied twice: READ_RANGE caused at %0.3f ns, before the reset took effect at %0.3f ns, landed at %0.3f ns after a read at %0.3f ns had shown it absent",
                         range_cause_ns, effect_ns, sample_ns, errors_zero_ns));
          range_state = RANGE_SET;
          request_clear(ERR_READ_RANGE, sample_ns);
        end
        default: begin
          fail($sformatf("copied twice: READ_RANGE set at %0.3f ns with no cause in flight (last cause at %0.3f ns, last clear at %0.3f ns)",
                         sample_ns, range_cause_ns, cleared_sample_ns[ERR_READ_RANGE] + ring_period_ns));
          range_state = RANGE_SET;
          request_clear(ERR_READ_RANGE, sample_ns);
        end
      endcase
    end else begin
      case (range_state)
        RANGE_SET: begin
          fail($sformatf("READ_RANGE fell at %0.3f ns without a clear", sample_ns));
          range_state = RANGE_IDLE;
        end
        RANGE_PENDING: begin
          if (overtaken && sample_ns > effect_ns + 3.0 * ring_period_long() + SYNCHRONIZER_MARGIN_NS) begin
            note($sformatf("READ_RANGE caused at %0.3f ns was lost to the core reset", range_cause_ns));
            range_state = RANGE_GONE;
          end else if (!overtaken && sample_ns >= range_cause_ns + event_bound_ns()) begin
            fail($sformatf("lost: READ_RANGE caused at %0.3f ns still 0 at %0.3f ns, %0.3f ns later (bound 9 Tr + 8 Tc = %0.3f ns)",
                           range_cause_ns, sample_ns, sample_ns - range_cause_ns, event_bound_ns()));
            range_state = RANGE_GONE;
          end
        end
        default: begin
        end
      endcase
    end
  endfunction

  function automatic void check_errors(real sample_ns, logic [31:0] word);
    if ((word & ~((32'h1 << ERR_CORE_RESET) | (32'h1 << ERR_READ_RANGE))) != 0) begin
      fail($sformatf("ERRORS reads %h at %0.3f ns, where only CORE_RESET and READ_RANGE can be set", word, sample_ns));
    end
    check_core_reset_bit(sample_ns, word[ERR_CORE_RESET]);
    check_range_bit(sample_ns, word[ERR_READ_RANGE]);
  endfunction

  // the first new copy is judged once its window has closed
  function automatic void close_reset(real sample_ns);
    real close_ns;
    real give_up_ns;
    real phase;
    if (!reset_open || end_ns >= NEVER_NS) begin
      return;
    end
    close_ns = (latest_ns > effect_ns + 3.0 * ring_period_long() ? latest_ns : effect_ns + 3.0 * ring_period_long())
               + 2.0 * ring_period_long();
    give_up_ns = latest_ns + 30.0 * ring_period_long();
    if (sample_ns < close_ns) begin
      return;
    end
    if (sample_ns < give_up_ns && (!event_seen || (held_visible && !word_seen))) begin
      return;
    end
    if (!event_seen) begin
      fail($sformatf("lost: CORE_RESET not in ERRORS by %s, bound R + %0.3f ns; %s",
                     after_end(sample_ns), latest_ns - end_ns,
                     early_copies > 0 ? $sformatf("a word from before the reset landed at %s", after_end(early_copy_ns))
                                      : "no word from before the reset landed"));
    end
    if (held_visible && !word_seen) begin
      fail($sformatf("lost: STATUS still holds %h at %s, and no word latched after the reset reached it (bound R + %0.3f ns)",
                     window_status, after_end(sample_ns), latest_ns - end_ns));
    end
    if (event_seen && held_visible && word_seen) begin
      if ((event_low_ns > word_low_ns ? event_low_ns : word_low_ns) >= (event_high_ns < word_high_ns ? event_high_ns : word_high_ns)) begin
        fail($sformatf("CORE_RESET and the first new word came in different copies: STATUS changed after %0.3f and by %0.3f ns, CORE_RESET after %0.3f and by %0.3f ns",
                       word_low_ns, word_high_ns, event_low_ns, event_high_ns));
      end
    end
    if (event_seen) begin
      request_clear(ERR_CORE_RESET, sample_ns);
    end
    phase = -1.0;
    if (reset_number > 0) begin
      phase = 1.0 - (planned_copy_ns - effect_ns) / handshake_ns();
      phase = phase - $floor(phase);
      if (reset_number % 2 == 1) begin
        reset_phase.push_back(phase);
      end
    end
    if (early_copies > 0 && reset_number > 0) begin
      resets_with_early_copy++;
    end
    note($sformatf("%s: %s; %s; first new copy %s; CORE_RESET %s; window R + %0.3f to R + %0.3f ns",
                   reset_text(), reset_number == 0 ? "from power-on"
                   : $sformatf("took effect %0.3f ns before a copy due at %0.3f ns (phase %0.2f of the handshake)",
                               planned_copy_ns - effect_ns, planned_copy_ns, phase),
                   early_copies > 0 ? $sformatf("a word from before it landed %0.3f ns after the effect", early_copy_ns - effect_ns)
                                    : "no word from before it landed",
                   word_seen ? $sformatf("by R + %0.3f ns", word_high_ns - end_ns) : "not seen in STATUS",
                   event_seen ? $sformatf("by R + %0.3f ns", event_high_ns - end_ns) : "never",
                   earliest_ns - end_ns, latest_ns - end_ns));
    reset_open = 1'b0;
  endfunction

  // One handshake: the shortest spacing of STATUS changes while the stream runs, since a transfer
  // whose word did not change leaves no trace. Spacings below four ring cycles are failures already.
  function automatic real handshake_ns();
    real shortest;
    shortest = NEVER_NS;
    foreach (change_gaps[index]) begin
      if (change_gaps[index] >= 4.0 * ring_period_short() - SYNCHRONIZER_MARGIN_NS && change_gaps[index] < shortest) begin
        shortest = change_gaps[index];
      end
    end
    return shortest < NEVER_NS ? shortest : 6.0 * ring_period_ns;
  endfunction

  function automatic void ring_result(packet_t sent);
    if (ring_out_valid !== 1'b1 || ring_out_addr !== sent.address || ring_out_write !== sent.write) begin
      fail($sformatf("packet for %h sampled at %0.3f ns came out as valid %b address %h write %b",
                     sent.address, sent.sample_ns, ring_out_valid, ring_out_addr, ring_out_write));
      return;
    end
    if (ring_out_done !== sent.expect_done || $isunknown(ring_out_data)) begin
      fail($sformatf("packet for %h sampled at %0.3f ns came out with done %b, data %h", sent.address, sent.sample_ns,
                     ring_out_done, ring_out_data));
      return;
    end
    if (sent.write) begin
      if (ring_out_data !== sent.data) begin
        fail($sformatf("write of %h to %h came back with data %h", sent.data, sent.address, ring_out_data));
      end
      if (sent.address == ADDR_ERRORS) begin
        for (int index = 0; index < 7; index++) begin
          if (sent.data[index]) begin
            cleared_sample_ns[index] = sent.sample_ns;
          end
        end
        if (sent.data[ERR_CORE_RESET] && core_reset_state == CORE_RESET_SET) begin
          core_reset_state = CORE_RESET_CLEAR;
        end
        if (sent.data[ERR_READ_RANGE] && range_state == RANGE_SET) begin
          range_state = RANGE_IDLE;
        end
      end else begin
        writes_done++;
      end
    end else if (sent.address == ADDR_STATUS) begin
      check_status(sent.sample_ns, ring_out_data);
    end else begin
      check_errors(sent.sample_ns, ring_out_data);
    end
    close_reset(sent.sample_ns);
  endfunction

  always @(posedge ring_clk) begin
    packet_t next;
    logic [31:0] due;
    real sample_ns;
    ring_edge++;
    if (ring_edge_ns >= 0.0) begin
      ring_period_seen_ns = $realtime - ring_edge_ns;
    end
    ring_edge_ns = $realtime;
    if (ring_rst_n !== 1'b1) begin
      ring_high_edges = 0;
    end else if (ring_high_edges < 1000000) begin
      ring_high_edges++;
    end

    foreach (in_flight[index]) begin
      if (in_flight[index].sample_edge == ring_edge) begin
        in_flight[index].sample_ns = $realtime;
      end
    end
    if (in_flight.size() > 0 && in_flight[0].sample_edge + 2 == ring_edge) begin
      ring_result(in_flight.pop_front());
    end else if (ring_out_valid === 1'b1) begin
      fail("ring_out_valid without a packet two ring edges before");
    end

    // next packet: a pending write, a due clear, then two reads of STATUS for one of ERRORS
    ring_in_valid <= 1'b0;
    if (ring_high_edges >= 5) begin
      sample_ns = $realtime + ring_period_ns;
      if (focus_status && reset_open && effect_ns < NEVER_NS && sample_ns > effect_ns + 3.5 * ring_period_ns) begin
        focus_status = 1'b0;
      end
      due = clears_due(sample_ns);
      if (sequencer_writes.size() > 0) begin
        next = sequencer_writes.pop_front();
      end else if (due != 0) begin
        next = make_packet(1'b1, ADDR_ERRORS, due);
        clear_bits &= ~due;
      end else if (errors_read_wanted) begin
        next = make_packet(1'b0, ADDR_ERRORS, filler_rng.next());
        errors_read_wanted = 1'b0;
      end else if (focus_status || poll_slot < 2) begin
        next = make_packet(1'b0, ADDR_STATUS, filler_rng.next());
        poll_slot = focus_status ? 0 : poll_slot + 1;
      end else begin
        next = make_packet(1'b0, ADDR_ERRORS, filler_rng.next());
        poll_slot = 0;
      end
      next.sample_edge = ring_edge + 1;
      ring_in_valid <= 1'b1;
      ring_in_write <= next.write;
      ring_in_done <= 1'b0;
      ring_in_addr <= next.address;
      ring_in_data <= next.data;
      in_flight.push_back(next);
    end
  end

  // sequencer helpers

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    int target;
    target = writes_done + 1;
    sequencer_writes.push_back(make_packet(1'b1, address, data));
    while (writes_done < target) begin
      @(posedge ring_clk);
    end
  endtask

  // the first falling edge of core_clk at or after a time
  task automatic wait_until(input real time_ns);
    @(negedge core_clk);
    while ($realtime < time_ns) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_reset_closed();
    while (reset_open) begin
      @(posedge ring_clk);
    end
  endtask

  // Once the stream is stopped after a reset, STATUS must settle at pointer 0 with ENABLED, ACTIVE
  // and READY, within the status bound of the start-up's end.
  task automatic wait_settled(input real deadline_ns, input string cause);
    while (status_value != 32'h0007_0000) begin
      @(posedge ring_clk);
      if (status_sample_ns >= deadline_ns && status_value != 32'h0007_0000) begin
        fail($sformatf("late: STATUS reads %h at %0.3f ns, not 00070000, %0.3f ns after the bound that follows %s",
                       status_value, status_sample_ns, status_sample_ns - deadline_ns, cause));
        break;
      end
    end
    flags_steady = 1'b1;
  endtask

  task automatic open_reset(input int number, input int low_edges);
    reset_number = number;
    reset_open = 1'b1;
    reset_low_edges = low_edges;
    fall_after_ring_ns = ring_edge_ns >= 0.0 ? $realtime - ring_edge_ns : 0.0;
    effect_ns = NEVER_NS;
    end_ns = NEVER_NS;
    earliest_ns = NEVER_NS;
    latest_ns = NEVER_NS;
    held_known = 1'b0;
    early_copies = 0;
    word_seen = 1'b0;
    status_late_ns = -1.0;
    event_seen = 1'b0;
    event_late_ns = -1.0;
    core_reset_state = CORE_RESET_AWAITED;
  endtask

  // Some resets are longer than the minimum, up to several ring cycles at the slowest ring clock.
  function automatic int low_edges_of(int number);
    int longer[5] = '{17, 40, 100, 250, 600};
    if (number % 4 == 3) begin
      return longer[(number / 4) % 5];
    end
    return SHORTEST_RESET;
  endfunction

  // Time from the reset's effect to the copy it is placed against. Odd resets are spread over one
  // handshake. Even ones put that copy from six core cycles before to one after the end of the
  // 64-cycle wait, where a transfer from before the reset meets the first word after it.
  function automatic real lead_of(int number);
    int index;
    if (number % 2 == 0) begin
      index = (number / 2 - 1) % 10;
      return (real'(low_edges_of(number) + 2 + 64) - 6.0 + 0.8 * real'(index)) * core_period_ns;
    end
    index = (number - 1) / 2;
    return handshake_ns() * (real'((index * 3) % 10) + sweep_rng.uniform()) / 10.0;
  endfunction

  task automatic restart_stream();
    @(negedge core_clk);
    stream_beat = 0;
    stream_symbol = 0;
    stream_subframe = (stream_subframe + 1) % 10;
    stream_on = 1'b1;
  endtask

  // STATUS shows a pointer of 2 or more, so that words from before a reset differ from those after it
  task automatic wait_pointer_moving(input int number);
    real asked_ns;
    asked_ns = $realtime;
    while (!(status_value[11:0] >= 12'd2 && status_value[11:0] != 12'(POINTER_RESYNC))) begin
      @(posedge ring_clk);
      if ($realtime > asked_ns + 3000.0 + 40.0 * ring_period_ns) begin
        fail($sformatf("STATUS pointer still %0d %0.3f ns after the stream started before reset %0d",
                       status_value[11:0], $realtime - asked_ns, number));
        break;
      end
    end
  endtask

  task automatic wait_errors_quiet(input int number);
    real asked_ns;
    asked_ns = $realtime;
    while (range_state == RANGE_PENDING || range_state == RANGE_SET || clear_bits != 0
           || core_reset_state == CORE_RESET_SET) begin
      @(posedge ring_clk);
      if ($realtime > asked_ns + 3.0 * event_bound_ns() + 40.0 * ring_period_ns) begin
        fail($sformatf("ERRORS did not settle before reset %0d (READ_RANGE state %s, clears %h)",
                       number, range_state.name(), clear_bits));
        break;
      end
    end
  endtask

  // a change of STATUS seen under reads in every ring cycle
  task automatic wait_status_change(output real change_ns);
    int changes;
    real asked_ns;
    asked_ns = $realtime;
    changes = status_changes;
    change_ns = -1.0;
    forever begin
      @(posedge ring_clk);
      if (status_changes != changes && status_change_in_focus) begin
        change_ns = status_change_ns;
        return;
      end
      changes = status_changes;
      if ($realtime > asked_ns + 3000.0 + 60.0 * ring_period_ns) begin
        fail("STATUS did not change under reads in every ring cycle with words being written");
        return;
      end
    end
  endtask

  task automatic conclude();
    int sixths[6] = '{default: 0};
    string text;
    foreach (reset_phase[index]) begin
      sixths[$rtoi(reset_phase[index] * 6.0) % 6]++;
    end
    text = "";
    foreach (sixths[index]) begin
      text = {text, $sformatf(" %0d", sixths[index])};
    end
    note($sformatf("handshake %0.3f ns; spread resets per sixth of it after a copy:%s; %0d of %0d resets saw a word from before the reset land after it took effect",
                   handshake_ns(), text, resets_with_early_copy, RESETS));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // sequence
  initial begin
    real change_ns;
    real target_ns;
    real lead_ns;
    real copy_ns;
    real cause_lead_ns;
    read_options();
    stream_rng = new(seed);
    filler_rng = new(seed + 1000);
    sweep_rng = new(seed + 2000);
    note($sformatf("ring period %0.3f ns, core period %0.4f ns, seed %0d, %0d core resets", ring_period_ns,
                   core_period_ns, seed, RESETS));

    // power-on: the ring side first, then the core
    open_reset(0, 0);
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_reset_closed();
    ring_write(ADDR_CONFIG, config_word(STREAM_CONFIG));
    ring_write(ADDR_CONTROL, 32'd1);
    wait_settled($realtime + 5.0 * core_period_long() + status_bound_ns(), "the write of ENABLE");

    for (int number = 1; number <= RESETS; number++) begin
      restart_stream();

      // a READ_RANGE in normal operation before every other reset
      if (number % 2 == 1) begin
        range_read_request = 1'b1;
      end
      wait_pointer_moving(number);
      wait_errors_quiet(number);

      // anchor on a copy; the reset takes effect a chosen time before a later one
      focus_status = 1'b1;
      wait_status_change(change_ns);
      while (number == 1 && change_gaps.size() < 6 && change_ns >= 0.0) begin
        wait_status_change(change_ns);
      end
      lead_ns = lead_of(number);
      copy_ns = change_ns + handshake_ns();
      cause_lead_ns = number % 3 == 2 ? handshake_ns() * (real'((number / 3) % 7) + 0.5) / 7.0 : 0.0;
      while (copy_ns - lead_ns - 2.5 * core_period_ns - cause_lead_ns < $realtime + 2.0 * core_period_ns) begin
        copy_ns += handshake_ns();
      end
      target_ns = copy_ns - lead_ns - 2.5 * core_period_ns;

      // some resets overtake a READ_RANGE on its way
      if (cause_lead_ns > 0.0) begin
        wait_until(target_ns - cause_lead_ns);
        range_read_request = 1'b1;
      end
      wait_until(target_ns);
      open_reset(number, low_edges_of(number));
      planned_copy_ns = copy_ns;
      core_rst_n = 1'b0;
      stream_on = 1'b0;
      core_cycles(low_edges_of(number));
      core_rst_n = 1'b1;
      wait_reset_closed();
      wait_settled((latest_ns > zero_sampled_ns + 4.0 * core_period_long() + status_bound_ns())
                   ? latest_ns : zero_sampled_ns + 4.0 * core_period_long() + status_bound_ns(),
                   "the pointer start-up");
    end

    // nothing comes back once every clear has been made
    wait_errors_quiet(RESETS + 1);
    wait_until($realtime + 2.0 * event_bound_ns());
    conclude();
  end

  // watchdog
  initial begin
    read_options();
    #(40000.0 + real'(RESETS) * (3000.0 + 80.0 * ring_period_ns));
    fail("watchdog: the run did not finish in time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
