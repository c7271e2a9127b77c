// Self-checking top-level testbench of tambour_pmd
`timescale 1ns/1ps

module tambour_pmd_tb;
  import tambour_pmd_model_pkg::*;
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
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period_ns = 0.9042;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SYNCHRONIZER_MARGIN_NS = 0.005;
  localparam int BUFFER_ROOM_EDGES = 13;
  random_source rng;
  random_source aux_rng;

  // clocks; the ring clock is offset so that its edges never meet the core's
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.303;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // failure reporting
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note %0.3f ns: %s", $realtime, message);
  endfunction

  // bench state shared by the core-clock process and the sequencer

  longint core_edge = 0;

  // core reset timing, in core edges
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  longint core_reset_effect = 5;
  real    core_reset_effect_ns = 0.0;
  logic [11:0] pointer_at_effect = '0;
  longint core_reset_end = 64'h7FFF_FFFF_FFFF_FFFF;
  real    core_reset_end_ns = 0.0;
  bit     core_power_on_done = 1'b0;

  // configuration and enable as the bench believes them
  typedef enum int {
    ENABLE_OFF,
    ENABLE_CHANGING,
    ENABLE_ON
  } enable_state_t;

  config_t       cfg = '{area_id: 0, n_rb: 100, non_mbsfn: 2};
  enable_state_t enable_state = ENABLE_OFF;
  model_stream   model;
  bit            model_running = 1'b0;

  // sample stream
  typedef enum int {
    VALID_ALWAYS,
    VALID_ONE_IN_FOUR,
    VALID_RANDOM
  } valid_mode_t;

  segment_t    stimulus[$];
  segment_t    segment;
  bit          segment_open = 1'b0;
  int          segment_beat = 0;
  int          spacing_left = 0;
  int          gap_left = 0;
  bit          presenting = 1'b0;
  valid_mode_t valid_mode = VALID_ALWAYS;
  bit          stream_hold = 1'b0;
  int          valid_percent = 50;
  bit          hold_between = 1'b0;
  int          channel_re[4];
  int          channel_im[4];
  real         noise_sigma = 0.0;
  int          segment_noise = 0;
  int          extreme_case = 0;
  logic        beat_first = 1'b0;
  logic [3:0]  beat_symbol = '0;
  logic [3:0]  beat_subframe = '0;
  logic [15:0] beat_noise = '0;
  logic [47:0] beat_y_re = '0;
  logic [47:0] beat_y_im = '0;
  logic [47:0] beat_h_re = '0;
  logic [47:0] beat_h_im = '0;
  longint      accepted_beats = 0;

  // idle cycles after chosen beats, in the count of accepted beats
  typedef struct {
    longint beat;
    int     cycles;
  } pause_t;

  pause_t      pauses[$];

  // sustained-window figures
  bit          window_armed = 1'b0;
  bit          window_open = 1'b0;
  longint      window_start_edge = 0;
  longint      window_end_edge = 0;
  real         window_start_ns = 0.0;
  real         window_end_ns = 0.0;
  longint      window_beats = 0;
  longint      window_valid_cycles = 0;
  longint      window_valid_at_end = 0;
  longint      window_first_beat = 1;
  longint      window_last_beat = -1;
  longint      window_reads = 0;

  // decoder model
  typedef enum int {
    DECODER_POWER_ON,
    DECODER_SAW_RESYNC,
    DECODER_DROVE_RESYNC,
    DECODER_SAW_ZERO,
    DECODER_RUN
  } decoder_state_t;

  typedef enum int {
    READ_NONE,
    READ_EVERY,
    READ_BURST,
    READ_CONFLICT
  } read_mode_t;

  typedef enum int {
    RELEASE_IMMEDIATE,
    RELEASE_CHUNK,
    RELEASE_STEP,
    RELEASE_HOLD
  } release_mode_t;

  typedef enum int {
    EXPECT_WORD,
    EXPECT_ZERO,
    EXPECT_OLD,
    EXPECT_ANY
  } expect_kind_t;

  typedef struct {
    int           address;
    longint       return_edge;
    expect_kind_t kind;
    logic [127:0] expected;
  } read_t;

  typedef struct {
    int           address;
    expect_kind_t kind;
  } special_read_t;

  decoder_state_t decoder_state = DECODER_POWER_ON;
  read_mode_t     read_mode = READ_EVERY;
  int             read_every = 1;
  bit             reread = 1'b0;
  int             reread_ptr = 0;
  longint         reads_issued = 0;
  int             burst_words = 175;
  int             burst_left = 0;
  release_mode_t  release_mode = RELEASE_IMMEDIATE;
  int             release_chunk = 1;
  int             release_lag = 0;
  int             release_period = 1;
  bit             release_burst_request = 1'b0;
  int             release_override = -1;
  bit             drain = 1'b0;
  bit             reads_during_reset = 1'b0;
  int             resync_delay = 0;
  int             zero_delay = 0;
  longint         resync_seen_edge = 0;
  longint         zero_seen_edge = 0;
  int             stale_release = -1;
  int             late_release = -1;
  int             late_release_offset = 0;
  int             read_stop = -1;
  int             release_stop = -1;
  int             blocked_bank = -1;
  bit             block_follow = 1'b0;
  longint         blocking_reads = 0;
  bit             conflict_long = 1'b0;
  int             conflict_period = 300;
  int             conflict_burst_cycles = 48;
  int             conflict_burst_left = 0;
  int             conflict_rotor = 0;
  longint         conflict_reads = 0;

  // write latency: edges from the beat that closes a word to the pointer move
  typedef struct {
    int offset;   // edges after the closing beat at which one read is aimed, or -1
    bit partner;  // the read goes to the other bank of the pair
  } aim_t;

  bit             latency_armed = 1'b0;
  aim_t           aim_plan[$];
  aim_t           aims_open[$];
  aim_t           latency_aims[$];
  longint         close_edges[$];
  int             latencies[$];
  longint         aim_edge = -1;
  bit             aim_partner = 1'b0;
  int             recent_closes[2];

  // after a reset or an enable rise nothing is written before a subframe starts
  bit             awaiting_start = 1'b0;
  int             writes_before_start = 0;

  read_t          pending[$];
  special_read_t  special_reads[$];
  real            copy_deadline_ns[ERR_CORE_RESET + 1] = '{default: 0.0};
  int             beat_room_edges = BUFFER_ROOM_EDGES;
  real            core_edge_last_ns = -1.0;
  real            core_period_seen_ns = 0.0;
  expect_kind_t   chosen_kind = EXPECT_WORD;
  int             release_history[8];
  longint         resync_drive_edge = 0;
  longint         zero_drive_edge = 0;
  int             wr_seen = 0;
  int             release_ptr = 0;
  int             release_drive = 0;
  int             cons_ptr = 0;
  int             rd_next = 0;
  int             map_ptr = 0;
  int             next_map = 0;
  longint         words_written = 0;
  longint         words_consumed = 0;
  longint         reads_checked = 0;
  longint         startups = 0;
  logic [127:0]   shadow_word[RING_WORDS];
  bit             read_ok[RING_WORDS];
  group_t         groups[$];
  bit             continued_subframes = 1'b0;
  int             group_last_count = 5;
  bit             first_word_after_startup = 1'b0;
  logic [127:0]   last_rd_data = '0;
  longint         hold_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
  logic           drive_rd_valid = 1'b0;
  int             drive_rd_address = 0;

  // register ring
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    bit          done;
  } packet_t;

  typedef struct {
    bit          lost;
    bit          done;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    real         sampled_ns;  // the node's input edge, at which a read sees the registers
    real         served_ns;   // the node's output edge, one ring edge after sampling
  } ring_result_t;

  longint       ring_edge = 0;
  real          ring_edge_ns = 0.0;
  real          previous_ring_edge_ns = 0.0;
  int           ring_low_edges = 0;
  int           ring_high_edges = 0;
  longint       ring_reset_effect = 5;
  longint       ring_reset_end = 64'h7FFF_FFFF_FFFF_FFFF;
  bit           ring_power_on_done = 1'b0;
  int           ring_request_at_high = -1;
  packet_t      ring_requests[$];
  packet_t      ring_in_flight[$];
  longint       ring_sample_edges[$];
  real          ring_sample_times[$];
  ring_result_t ring_results[$];
  ring_result_t last_ring_result;

  // sample stream

  function automatic int draw_noise(int power, real sinr_db);
    real noise;
    noise = real'(power) / (256.0 * (10.0 ** (sinr_db / 10.0)));
    if (noise > 65535.0) begin
      return 65535;
    end
    return $rtoi(noise + 0.5);
  endfunction

  // channel and noise for one symbol; a strong channel keeps the noise variance
  // above 0 up to 44 dB SINR
  function automatic void open_segment();
    int power;
    int amplitude;
    power = 0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (segment.noise == NOISE_STRONG) begin
        channel_re[antenna] = rng.range(850, 900) * (rng.range(0, 1) != 0 ? 1 : -1);
        channel_im[antenna] = rng.range(850, 900) * (rng.range(0, 1) != 0 ? 1 : -1);
      end else begin
        amplitude = rng.range(40, 900);
        channel_re[antenna] = rng.range(-amplitude, amplitude);
        channel_im[antenna] = rng.range(-amplitude, amplitude);
      end
      power += channel_re[antenna] * channel_re[antenna] + channel_im[antenna] * channel_im[antenna];
    end
    if (segment.noise >= 0) begin
      segment_noise = segment.noise;
    end else begin
      segment_noise = draw_noise(power, segment.sinr_db);
      if (segment.noise == NOISE_STRONG && segment_noise == 0) begin
        segment_noise = 1;
      end
    end
    noise_sigma = $sqrt(real'(segment_noise) * 128.0);
    segment_beat = 0;
    segment_open = 1'b1;
  endfunction

  // one received subcarrier: a 64QAM point through the symbol's channel
  function automatic void qam_beat(real sigma);
    real x_re;
    real x_im;
    x_re = real'(2 * rng.range(0, 7) - 7) / 6.4807407;
    x_im = real'(2 * rng.range(0, 7) - 7) / 6.4807407;
    for (int antenna = 0; antenna < 4; antenna++) begin
      beat_h_re[12*antenna +: 12] = channel_re[antenna][11:0];
      beat_h_im[12*antenna +: 12] = channel_im[antenna][11:0];
      beat_y_re[12*antenna +: 12] = clamp12(channel_re[antenna] * x_re - channel_im[antenna] * x_im + sigma * rng.gauss());
      beat_y_im[12*antenna +: 12] = clamp12(channel_re[antenna] * x_im + channel_im[antenna] * x_re + sigma * rng.gauss());
    end
  endfunction

  function automatic logic [11:0] corner_value();
    case (rng.range(0, 5))
      0: return 12'h800;
      1: return 12'h801;
      2: return 12'hFFF;
      3: return 12'h000;
      4: return 12'h001;
      default: return 12'h7FF;
    endcase
  endfunction

  // directed corner subcarriers, one case after another
  function automatic void extreme_beat();
    int which;
    int gain;
    int gains[12];
    gains = '{1, 8, 2, 16, 3, 32, 4, 56, 60, 63, 64, 72};
    which = extreme_case % 15;
    gain = gains[(extreme_case / 15) % 12];
    extreme_case++;
    case (which)
      0: begin
        beat_y_re = MARKER;
        beat_y_im = MARKER;
        beat_h_re = MARKER;
        beat_h_im = MARKER;
      end
      1: begin
        beat_y_re = {4{12'h7FF}};
        beat_y_im = {4{12'h7FF}};
        beat_h_re = {4{12'h7FF}};
        beat_h_im = {4{12'h7FF}};
      end
      2: begin
        beat_y_re = MARKER;
        beat_y_im = MARKER;
        beat_h_re = {4{12'h7FF}};
        beat_h_im = {4{12'h7FF}};
      end
      3: begin
        for (int antenna = 0; antenna < 4; antenna++) begin
          beat_y_re[12*antenna +: 12] = 12'(rng.range(-2048, 2047));
          beat_y_im[12*antenna +: 12] = 12'(rng.range(-2048, 2047));
        end
        beat_h_re = '0;
        beat_h_im = '0;
      end
      4: begin
        for (int antenna = 0; antenna < 4; antenna++) begin
          beat_h_re[12*antenna +: 12] = 12'(rng.range(-1, 1));
          beat_h_im[12*antenna +: 12] = 12'(rng.range(-1, 1));
          beat_y_re[12*antenna +: 12] = rng.range(0, 1) != 0 ? 12'h7FF : 12'h801;
          beat_y_im[12*antenna +: 12] = rng.range(0, 1) != 0 ? 12'h7FF : 12'h801;
        end
        beat_h_re[11:0] = 12'h001;
      end
      5: begin
        beat_y_re = {36'd0, 12'd1040};
        beat_y_im = '0;
        beat_h_re = {36'd0, 12'd1040};
        beat_h_im = '0;
      end
      6: begin
        qam_beat(0.0);
      end
      7: begin
        for (int antenna = 0; antenna < 4; antenna++) begin
          beat_y_re[12*antenna +: 12] = 12'(rng.range(-2048, 2047));
          beat_y_im[12*antenna +: 12] = 12'(rng.range(-2048, 2047));
          beat_h_re[12*antenna +: 12] = 12'(rng.range(-2048, 2047));
          beat_h_im[12*antenna +: 12] = 12'(rng.range(-2048, 2047));
        end
      end
      8: begin
        for (int antenna = 0; antenna < 4; antenna++) begin
          beat_y_re[12*antenna +: 12] = corner_value();
          beat_y_im[12*antenna +: 12] = corner_value();
          beat_h_re[12*antenna +: 12] = corner_value();
          beat_h_im[12*antenna +: 12] = corner_value();
        end
      end
      9: begin
        qam_beat(0.0);
        beat_y_re = '0;
        beat_y_im = '0;
      end

      // one antenna of gain 1, where xhat reaches 2048 without noise, or a random weak channel
      14: begin
        if ((extreme_case / 15) % 2 == 0) begin
          beat_h_re = {36'd0, 12'd1};
          beat_h_im = '0;
          beat_y_re = {4{12'h7FF}};
          beat_y_im = {4{12'h801}};
        end else begin
          for (int antenna = 0; antenna < 4; antenna++) begin
            beat_h_re[12*antenna +: 12] = 12'(rng.range(-40, 40));
            beat_h_im[12*antenna +: 12] = 12'(rng.range(-40, 40));
            beat_y_re[12*antenna +: 12] = 12'(rng.range(-2048, 2047));
            beat_y_im[12*antenna +: 12] = 12'(rng.range(-2048, 2047));
          end
        end
      end

      // a weak real channel under a full-scale sample: xhat of up to 128 saturates XI and XQ
      default: begin
        beat_h_re = {4{12'(gain)}};
        beat_h_im = '0;
        beat_y_re = {4{which == 10 || which == 12 ? 12'h7FF : 12'h801}};
        beat_y_im = {4{which == 10 || which == 13 ? 12'h7FF : 12'h801}};
      end
    endcase
  endfunction

  function automatic void garbage_fields();
    beat_y_re = 48'({rng.next(), rng.next()});
    beat_y_im = 48'({rng.next(), rng.next()});
    beat_h_re = 48'({rng.next(), rng.next()});
    beat_h_im = 48'({rng.next(), rng.next()});
  endfunction

  // fields of the next beat of the open segment
  function automatic void make_beat();
    int k;
    k = segment_beat;
    beat_first = k == 0;
    if (beat_first) begin
      beat_symbol = 4'(segment.symbol);
      beat_subframe = 4'(segment.subframe);
      beat_noise = 16'(segment_noise);
    end else begin
      beat_symbol = 4'(rng.next());
      beat_subframe = 4'(rng.next());
      beat_noise = 16'(rng.next());
    end
    case (segment.profile)
      PROFILE_EXTREME: begin
        extreme_beat();
      end
      PROFILE_UNIFORM: begin
        garbage_fields();
      end
      default: begin
        qam_beat(noise_sigma);
        if (segment.profile == PROFILE_MARKER && is_dropped(segment.layout_symbol, k, segment.non_mbsfn)) begin
          beat_y_re = MARKER;
          beat_y_im = MARKER;
          beat_h_re = MARKER;
          beat_h_im = MARKER;
        end
      end
    endcase
  endfunction

  function automatic bit valid_slot();
    case (valid_mode)
      VALID_ONE_IN_FOUR: return (core_edge % 4) == 0;
      VALID_RANDOM: return rng.range(0, 99) < valid_percent;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit stream_idle();
    return !segment_open && stimulus.size() == 0 && !presenting && gap_left == 0 && spacing_left == 0;
  endfunction

  // an accepted beat goes to the model
  function automatic void accept_beat();
    int words_before;
    int closed;
    aim_t aim;
    accepted_beats++;
    closed = 0;
    if (!model_running) begin
      fail("a beat was accepted while the block should refuse input");
    end else begin
      words_before = model.words.size();
      model.beat(beat_first, int'(beat_symbol), int'(beat_subframe), beat_noise,
                 beat_y_re, beat_y_im, beat_h_re, beat_h_im);
      closed = model.words.size() - words_before;
    end
    recent_closes[1] = recent_closes[0];
    recent_closes[0] = closed;
    if (beat_first && beat_symbol == 4'd0 && beat_subframe <= 4'd9) begin
      awaiting_start = 1'b0;
    end

    // a read aimed at the bank of the word this beat closed
    if (latency_armed && closed > 0) begin
      aim = aim_plan.size() > 0 ? aim_plan.pop_front() : '{offset: -1, partner: 1'b0};
      close_edges.push_back(core_edge);
      aims_open.push_back(aim);
      if (aim.offset >= 0) begin
        aim_edge = core_edge + longint'(aim.offset);
        aim_partner = aim.partner;
      end
    end
    if (window_armed && !window_open && accepted_beats >= window_first_beat) begin
      window_open = 1'b1;
      window_start_edge = core_edge;
      window_start_ns = $realtime;
      window_valid_cycles = 0;
      window_beats = 0;
      window_reads = 0;
    end
    if (window_open) begin
      window_beats++;
      window_end_edge = core_edge;
      window_end_ns = $realtime;
      if (accepted_beats == window_last_beat) begin
        window_open = 1'b0;
        window_armed = 1'b0;
      end
    end
  endfunction

  function automatic void stream_step();
    if (window_open && presenting) begin
      window_valid_cycles++;
    end
    if (presenting && rx_ready === 1'b1) begin
      accept_beat();
      if (window_open) begin
        window_valid_at_end = window_valid_cycles;
      end
      presenting = 1'b0;
      segment_beat++;
      spacing_left = segment.spacing;
      if (pauses.size() > 0 && pauses[0].beat == accepted_beats) begin
        spacing_left = pauses[0].cycles;
        void'(pauses.pop_front());
      end
      if (segment_beat == segment.beats) begin
        segment_open = 1'b0;
      end
    end
    if (!presenting) begin
      if (spacing_left > 0) begin
        spacing_left--;
      end else if (gap_left > 0) begin
        gap_left--;
      end else begin
        if (!segment_open && stimulus.size() > 0) begin
          segment = stimulus.pop_front();
          if (segment.kind == SEGMENT_GAP) begin
            gap_left = segment.beats - 1;
          end else begin
            open_segment();
          end
        end
        if (segment_open && gap_left == 0 && !stream_hold && valid_slot()) begin
          make_beat();
          presenting = 1'b1;
        end
      end
    end

    // between beats; the values are drawn in hold mode too, so that both modes see the same traffic
    if (!presenting) begin
      logic [47:0] fill_y_re;
      logic [47:0] fill_y_im;
      logic [47:0] fill_h_re;
      logic [47:0] fill_h_im;
      logic        fill_first;
      logic [3:0]  fill_symbol;
      logic [3:0]  fill_subframe;
      logic [15:0] fill_noise;
      fill_y_re = 48'({aux_rng.next(), aux_rng.next()});
      fill_y_im = 48'({aux_rng.next(), aux_rng.next()});
      fill_h_re = 48'({aux_rng.next(), aux_rng.next()});
      fill_h_im = 48'({aux_rng.next(), aux_rng.next()});
      fill_first = 1'(aux_rng.next());
      fill_symbol = 4'(aux_rng.next());
      fill_subframe = 4'(aux_rng.next());
      fill_noise = 16'(aux_rng.next());
      if (!hold_between) begin
        beat_y_re = fill_y_re;
        beat_y_im = fill_y_im;
        beat_h_re = fill_h_re;
        beat_h_im = fill_h_im;
        beat_first = fill_first;
        beat_symbol = fill_symbol;
        beat_subframe = fill_subframe;
        beat_noise = fill_noise;
      end
    end
  endfunction

  // decoder model

  function automatic bit core_reset_active(longint edge_number);
    return edge_number >= core_reset_effect && edge_number <= core_reset_end;
  endfunction

  // published and checked against the model: release_ptr up to map_ptr
  function automatic bit published(int address);
    return ring_distance(release_ptr, address) < ring_distance(release_ptr, map_ptr);
  endfunction

  function automatic void void_ring();
    pending = {};
    burst_left = 0;
    conflict_burst_left = 0;
    for (int address = 0; address < RING_WORDS; address++) begin
      read_ok[address] = 1'b0;
    end
    release_ptr = 0;
    cons_ptr = 0;
    rd_next = 0;
    map_ptr = 0;
    group_last_count = 5;
    if (model != null) begin
      next_map = model.words.size();
    end else begin
      next_map = 0;
    end
  endfunction

  // the reset has acted: every unreleased word is void
  function automatic void reset_observed();
    if (!$isunknown(dec_wr_ptr) && dec_wr_ptr != 12'(POINTER_RESYNC) && core_power_on_done) begin
      fail($sformatf("dec_wr_ptr is %0d one edge after the core reset took effect, expected 4095", dec_wr_ptr));
    end
    if (model_running) begin
      model.restart(cfg.n_rb, cfg.non_mbsfn, cfg.area_id);
    end
    stale_release = release_drive;
    void_ring();
    decoder_state = DECODER_SAW_RESYNC;
    resync_seen_edge = core_edge;
    wr_seen = POINTER_RESYNC;
    awaiting_start = 1'b1;
    writes_before_start = 0;
    close_edges = {};
    aims_open = {};
    if (resync_delay > 7 || zero_delay > 7) begin
      fail($sformatf("bench: the decoder answers after %0d and %0d edges, more than the 8 the interface allows",
                     resync_delay + 1, zero_delay + 1));
    end
  endfunction

  function automatic string word_differences(logic [127:0] expected, logic [127:0] seen);
    string text;
    text = "";
    for (int slot = 0; slot < 5; slot++) begin
      if (expected[24*slot +: 24] != seen[24*slot +: 24]) begin
        text = {text, $sformatf(" slot %0d %h/%h", slot, expected[24*slot +: 24], seen[24*slot +: 24])};
      end
    end
    if (expected[127:120] != seen[127:120]) begin
      text = {text, $sformatf(" tag %h/%h", expected[127:120], seen[127:120])};
    end
    return text;
  endfunction

  // per-subframe groups in consumption order
  function automatic void consume_word(int address);
    logic [127:0] word;
    int count;
    word = shadow_word[address];
    count = int'(word[122:120]);
    words_consumed++;
    if (count < 1 || count > 5) begin
      fail($sformatf("word %0d has count %0d", address, count));
    end
    if (first_word_after_startup && !word[123]) begin
      fail($sformatf("first word %0d after a start-up is not a subframe start", address));
    end
    first_word_after_startup = 1'b0;
    // data after the end of symbol 11 without a subframe start is counted as a group of its own
    if (word[123] || groups.size() == 0 || (group_last_count != 5 && continued_subframes)) begin
      groups.push_back('{group_subframe: int'(word[127:124]), words: 1, subcarriers: count});
    end else begin
      if (group_last_count != 5) begin
        fail($sformatf("word %0d follows a word of count %0d inside one subframe", address, group_last_count));
      end
      if (groups[$].group_subframe != int'(word[127:124])) begin
        fail($sformatf("word %0d has subframe %0d inside subframe %0d", address, word[127:124], groups[$].group_subframe));
      end
      groups[$].words++;
      groups[$].subcarriers += count;
    end
    group_last_count = count;
  endfunction

  function automatic void check_return();
    read_t head;
    bit due;
    due = pending.size() > 0 && pending[0].return_edge == core_edge;
    if (!core_power_on_done) begin
      last_rd_data = dec_rd_data;
      return;
    end
    if ($isunknown(dec_rd_data_valid)) begin
      fail("dec_rd_data_valid is unknown");
    end
    if (dec_rd_data_valid === 1'b1) begin
      if (!due) begin
        fail("dec_rd_data_valid without a read five edges before");
      end else begin
        head = pending.pop_front();
        reads_checked++;
        if (head.kind != EXPECT_ANY && dec_rd_data !== head.expected) begin
          fail($sformatf("read of word %0d: expected %h, seen %h (expected/seen:%s)", head.address,
                         head.expected, dec_rd_data, word_differences(head.expected, dec_rd_data)));
        end

        // a mismatch is reported once, and the decoder goes on
        if (head.kind == EXPECT_WORD) begin
          read_ok[head.address] = 1'b1;
        end
      end
    end else begin
      if (due) begin
        head = pending.pop_front();
        fail($sformatf("no dec_rd_data_valid five edges after the read of word %0d", head.address));
      end
      if (core_edge >= hold_check_from && dec_rd_data !== last_rd_data) begin
        fail("dec_rd_data changed without dec_rd_data_valid");
      end
    end
    last_rd_data = dec_rd_data;
    while (cons_ptr != map_ptr && read_ok[cons_ptr]) begin
      consume_word(cons_ptr);
      cons_ptr = ring_next(cons_ptr, 1);
    end
  endfunction

  function automatic bit write_allowed(int new_pointer);
    for (int index = 0; index < 8; index++) begin
      if (release_history[index] < RING_WORDS && release_history[index] != new_pointer) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void observe_pointer();
    int pointer;
    if (!core_power_on_done) begin
      return;
    end
    if ($isunknown(dec_wr_ptr)) begin
      fail("dec_wr_ptr is unknown");
      return;
    end
    pointer = int'(dec_wr_ptr);
    case (decoder_state)
      DECODER_SAW_RESYNC: begin
        if (pointer != POINTER_RESYNC) begin
          fail($sformatf("dec_wr_ptr left 4095 for %0d before dec_release_ptr was 4095", pointer));
        end
      end
      DECODER_DROVE_RESYNC: begin
        if (pointer == 0) begin
          if (core_edge < resync_drive_edge + 3) begin
            fail("dec_wr_ptr went to 0 before dec_release_ptr = 4095 could have been sampled");
          end
          decoder_state = DECODER_SAW_ZERO;
          zero_seen_edge = core_edge;
          wr_seen = 0;
        end else if (pointer != POINTER_RESYNC) begin
          fail($sformatf("dec_wr_ptr moved from 4095 to %0d", pointer));
        end
      end
      DECODER_SAW_ZERO: begin
        if (pointer != 0) begin
          fail($sformatf("dec_wr_ptr moved from 0 to %0d before dec_release_ptr was 0", pointer));
        end
      end
      DECODER_RUN: begin
        if (pointer == wr_seen) begin
          return;
        end
        if (pointer == ring_next(wr_seen, 1)) begin
          if (core_edge < zero_drive_edge + 3) begin
            fail("a word was written before dec_release_ptr = 0 could have been sampled");
          end
          if (!write_allowed(pointer)) begin
            fail($sformatf("word %0d was written over an unreleased word (dec_release_ptr %0d)", wr_seen, release_drive));
          end
          if (awaiting_start) begin
            if (writes_before_start == 0) begin
              fail($sformatf("word %0d was written before a subframe started", wr_seen));
            end else begin
              writes_before_start--;
            end
          end
          if (latency_armed && close_edges.size() > 0) begin
            latencies.push_back(int'(core_edge - close_edges.pop_front()));
            latency_aims.push_back(aims_open.pop_front());
          end
          read_ok[wr_seen] = 1'b0;
          words_written++;
          wr_seen = pointer;
        end else if (pointer == POINTER_RESYNC) begin
          fail("dec_wr_ptr went to 4095 without a core reset");
          wr_seen = pointer;
        end else begin
          fail($sformatf("dec_wr_ptr jumped from %0d to %0d", wr_seen, pointer));
          wr_seen = pointer;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // written words take the model's words in order
  function automatic void map_words();
    if (decoder_state != DECODER_RUN || model == null) begin
      return;
    end
    while (map_ptr != wr_seen && wr_seen < RING_WORDS && next_map < model.words.size()) begin
      shadow_word[map_ptr] = model.words[next_map];
      read_ok[map_ptr] = 1'b0;
      next_map++;
      map_ptr = ring_next(map_ptr, 1);
    end
  endfunction

  function automatic void release_step();
    int held;
    int limit;

    // a decoder still decoding keeps the words from release_stop on
    limit = cons_ptr;
    if (release_stop >= 0 && !drain && ring_distance(release_ptr, release_stop) < ring_distance(release_ptr, cons_ptr)) begin
      limit = release_stop;
    end
    held = ring_distance(release_ptr, limit);
    if (drain || release_burst_request) begin
      release_ptr = limit;
      release_burst_request = 1'b0;
      return;
    end
    case (release_mode)
      RELEASE_IMMEDIATE: begin
        release_ptr = limit;
      end
      RELEASE_CHUNK: begin
        if (held >= release_chunk + release_lag) begin
          release_ptr = ring_next(release_ptr, release_chunk);
        end
      end
      RELEASE_STEP: begin
        if (held > 0 && (core_edge % longint'(release_period)) == 0) begin
          release_ptr = ring_next(release_ptr, 1);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // a published word in the bank of the next write, or in the other bank of its pair
  function automatic int conflict_target(bit same_bank);
    int candidate;
    int step;
    step = 1 + conflict_rotor % 12;
    conflict_rotor++;
    candidate = same_bank ? ring_back(wr_seen, 2 * step) : ring_back(wr_seen, 2 * step - 1);
    if (wr_seen < RING_WORDS && published(candidate)) begin
      return candidate;
    end
    return -1;
  endfunction

  // the published word of a bank nearest below the write pointer, else any word of it unchecked
  function automatic int word_in_bank(int bank);
    int base;
    int address;
    chosen_kind = EXPECT_WORD;
    base = 512 * (bank >> 1) + (bank & 1);
    address = base + 510;
    if (map_ptr > base) begin
      address = base + 2 * ((map_ptr - 1 - base) / 2);
      if (address > base + 510) begin
        address = base + 510;
      end
    end
    if (!published(address)) begin
      address = base + 510;
    end
    if (!published(address)) begin
      chosen_kind = EXPECT_ANY;
    end
    return address;
  endfunction

  function automatic int next_in_order();
    int address;
    if (rd_next == map_ptr || (rd_next == read_stop && !drain)) begin
      return -1;
    end
    address = rd_next;
    rd_next = ring_next(rd_next, 1);
    return address;
  endfunction

  // a word already read and not yet released, in turn, as a decoder that iterates over its code block
  function automatic int reread_target();
    int address;
    if (rd_next == release_ptr) begin
      return -1;
    end
    if (ring_distance(release_ptr, reread_ptr) >= ring_distance(release_ptr, rd_next)) begin
      reread_ptr = release_ptr;
    end
    address = reread_ptr;
    reread_ptr = ring_next(reread_ptr, 1);
    return address;
  endfunction

  function automatic int choose_read();
    int address;
    address = -1;
    chosen_kind = EXPECT_WORD;
    if (decoder_state != DECODER_RUN) begin
      return -1;
    end
    if (drain) begin
      return next_in_order();
    end

    // one bank read every cycle holds back the writes to it
    if (block_follow || blocked_bank >= 0) begin
      blocking_reads++;
      return word_in_bank(block_follow ? bank_of(wr_seen) : blocked_bank);
    end
    case (read_mode)
      READ_EVERY: begin
        if ((core_edge % longint'(read_every)) == 0) begin
          address = next_in_order();
          if (address < 0 && reread) begin
            address = reread_target();
          end
        end
      end
      READ_BURST: begin
        if (burst_left == 0 && ring_distance(rd_next, map_ptr) >= burst_words) begin
          burst_left = burst_words;
        end
        if (burst_left > 0 && rd_next != map_ptr) begin
          burst_left--;
          address = next_in_order();
        end
      end
      READ_CONFLICT: begin
        if (conflict_long && conflict_burst_left == 0 && (core_edge % longint'(conflict_period)) == 0) begin
          conflict_burst_left = conflict_burst_cycles;
        end
        if (conflict_burst_left > 0) begin
          conflict_burst_left--;
          address = conflict_target(1'b1);
        end else begin
          case (core_edge % 4)
            0: address = conflict_target(1'b1);
            1: address = conflict_target(1'b0);
            default: address = -1;
          endcase
        end
        if (address >= 0) begin
          conflict_reads++;
        end else begin
          address = next_in_order();
        end
      end
      default: begin
      end
    endcase
    return address;
  endfunction

  function automatic void issue_read(int address, expect_kind_t kind);
    read_t request;
    drive_rd_valid = 1'b1;
    drive_rd_address = address;
    reads_issued++;
    // served only when the read is accepted after the reset's fifth edge
    if (core_rst_n !== 1'b1 || core_high_edges < 4) begin
      return;
    end
    request.address = address;
    request.return_edge = core_edge + 6;
    request.kind = kind;
    case (kind)
      EXPECT_ZERO: request.expected = '0;
      default: request.expected = shadow_word[address];
    endcase
    pending.push_back(request);
  endfunction

  function automatic void decoder_step();
    int address;
    int fill_address;
    special_read_t special;

    // reads accepted in the five edges before the reset took effect are dropped
    if (core_edge == core_reset_effect + 1) begin
      while (pending.size() > 0 && pending[$].return_edge >= core_edge) begin
        void'(pending.pop_back());
      end
      reset_observed();
    end

    check_return();
    observe_pointer();
    map_words();

    // pointer start-up
    case (decoder_state)
      DECODER_SAW_RESYNC: begin
        // a slow decoder still drives what it had in flight, or finishes a release, before it answers
        if (core_edge < resync_seen_edge + longint'(resync_delay)) begin
          release_drive = stale_release;
          if (late_release >= 0 && core_edge >= resync_seen_edge + longint'(late_release_offset)) begin
            release_drive = late_release;
          end
        end else begin
          release_drive = POINTER_RESYNC;
          resync_drive_edge = core_edge;
          decoder_state = DECODER_DROVE_RESYNC;
        end
      end
      DECODER_DROVE_RESYNC: begin
        release_drive = POINTER_RESYNC;
      end
      DECODER_SAW_ZERO: begin
        release_drive = POINTER_RESYNC;
        if (core_edge >= zero_seen_edge + zero_delay) begin
          decoder_state = DECODER_RUN;
          zero_drive_edge = core_edge;
          first_word_after_startup = 1'b1;
          startups++;
          release_step();
          release_drive = release_override >= 0 ? release_override : release_ptr;
        end
      end
      DECODER_RUN: begin
        release_step();
        release_drive = release_override >= 0 ? release_override : release_ptr;
      end
      default: begin
      end
    endcase
    for (int index = 7; index > 0; index--) begin
      release_history[index] = release_history[index - 1];
    end
    release_history[0] = release_drive;

    // reads; in hold mode the address stays that of the last read
    drive_rd_valid = 1'b0;
    fill_address = int'(aux_rng.next() % 4096);
    if (!hold_between) begin
      drive_rd_address = fill_address;
    end
    if (special_reads.size() > 0 && (special_reads[0].kind != EXPECT_OLD || core_high_edges == 4)) begin
      special = special_reads.pop_front();
      issue_read(special.address, special.kind);
    end else if (core_edge == aim_edge && decoder_state == DECODER_RUN) begin
      address = word_in_bank(aim_partner ? bank_of(wr_seen) ^ 1 : bank_of(wr_seen));
      issue_read(address, chosen_kind);
    end else if (core_rst_n !== 1'b1 || core_high_edges < 4) begin
      if (reads_during_reset && core_power_on_done) begin
        issue_read(int'(core_edge % longint'(RING_WORDS)), EXPECT_WORD);
      end
    end else begin
      address = choose_read();
      if (address >= 0) begin
        issue_read(address, chosen_kind);
      end
    end
  endfunction

  // port checks and the core-clock process

  function automatic bit ready_must_be_low();
    if (core_reset_active(core_edge - 1)) begin
      return 1'b1;
    end
    if (core_rst_n !== 1'b1 && core_edge > core_reset_effect) begin
      return 1'b1;
    end
    if (decoder_state != DECODER_RUN || core_edge <= zero_drive_edge + 2) begin
      return 1'b1;
    end
    return enable_state == ENABLE_OFF;
  endfunction

  // a few words in flight and the ring far from full: there is room for the next word
  int room_cycles = 0;
  int enabled_cycles = 0;
  longint room_checks = 0;

  function automatic bit ample_room();
    if (model == null || !model_running || decoder_state != DECODER_RUN || release_override >= 0) begin
      return 1'b0;
    end
    if (core_rst_n !== 1'b1 || core_high_edges < 60 || core_edge < zero_drive_edge + 20) begin
      return 1'b0;
    end
    return model.words.size() - next_map <= 4 && ring_distance(wr_seen, ring_back(release_drive, 1)) > 24;
  endfunction

  function automatic void port_checks();
    if (!core_power_on_done) begin
      return;
    end
    enabled_cycles = enable_state == ENABLE_ON ? enabled_cycles + 1 : 0;
    room_cycles = ample_room() ? room_cycles + 1 : 0;
    if ($isunknown(rx_ready)) begin
      fail("rx_ready is unknown");
    end else if (rx_ready && ready_must_be_low()) begin
      fail("rx_ready is 1 in reset, during the pointer start-up or while disabled");
    end else if (enabled_cycles > 40 && room_cycles > 12 && presenting) begin
      room_checks++;
      if (!rx_ready) begin
        fail("rx_ready is 0 with room in the ring and the FIFO");
      end
    end
  endfunction

  function automatic void core_reset_timing();
    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      hold_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
      if (core_low_edges == 1 && core_power_on_done) begin
        core_reset_effect = core_edge + 2;
        core_reset_end = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      // the last pointer before the reset, as the bench sees it at the edge the reset takes effect
      if (core_low_edges <= 3) begin
        pointer_at_effect = dec_wr_ptr;
      end
      if (core_edge == core_reset_effect) begin
        core_reset_effect_ns = $realtime;
      end
    end else begin
      if (core_high_edges == 0) begin
        core_reset_end = core_edge + 3;
      end
      core_low_edges = 0;
      if (core_high_edges < 1000000) begin
        core_high_edges++;
      end
      if (core_high_edges == 5) begin
        core_reset_end_ns = $realtime;
      end
      if (core_high_edges == 11) begin
        hold_check_from = core_edge;
      end
    end
  endfunction

  // dec_wr_ptr steps by one in ring order, goes to 4095 only in a core reset and leaves 4095 only for 0
  logic [11:0] last_wr_ptr = '0;
  bit          last_wr_ptr_known = 1'b0;

  function automatic bit pointer_step_legal(int old_pointer, int new_pointer);
    if (new_pointer == POINTER_RESYNC) begin
      return core_reset_active(core_edge - 1);
    end
    if (old_pointer == POINTER_RESYNC) begin
      return new_pointer == 0 && !core_reset_active(core_edge - 1);
    end
    return new_pointer == ring_next(old_pointer, 1);
  endfunction

  function automatic void pointer_assertion();
    if (!core_power_on_done || $isunknown(dec_wr_ptr)) begin
      last_wr_ptr_known = 1'b0;
      return;
    end
    if (last_wr_ptr_known && dec_wr_ptr != last_wr_ptr) begin
      assert (pointer_step_legal(int'(last_wr_ptr), int'(dec_wr_ptr)))
      else fail($sformatf("dec_wr_ptr changed from %0d to %0d", last_wr_ptr, dec_wr_ptr));
    end
    last_wr_ptr = dec_wr_ptr;
    last_wr_ptr_known = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    core_edge++;
    core_reset_timing();

    if (core_edge_last_ns >= 0.0) begin
      core_period_seen_ns = $realtime - core_edge_last_ns;
    end
    core_edge_last_ns = $realtime;

    // latest copy of each core event
    // A beat can raise an event until it leaves the two-entry input buffer. With room in the ring and
    // the FIFO the head leaves at every edge, so we count the buffer as drained after
    // BUFFER_ROOM_EDGES edges of room in a row. A core reset empties it, and a word latched before
    // the reset can still land after it, within the latency of its events.
    if (core_rst_n !== 1'b1) begin
      beat_room_edges = BUFFER_ROOM_EDGES;
    end else if (rx_valid === 1'b1 && rx_ready === 1'b1) begin
      beat_room_edges = 0;
    end else if (beat_room_edges < BUFFER_ROOM_EDGES) begin
      beat_room_edges = ample_room() ? beat_room_edges + 1 : 0;
    end
    if (dec_release_ptr >= 12'(RING_WORDS)) begin
      copy_deadline_ns[ERR_RELEASE_RANGE] = $realtime + event_latency_ns();
    end
    if (dec_rd_valid === 1'b1 && dec_rd_addr >= 12'(RING_WORDS)) begin
      copy_deadline_ns[ERR_READ_RANGE] = $realtime + event_latency_ns();
    end
    if (beat_room_edges < BUFFER_ROOM_EDGES) begin
      copy_deadline_ns[ERR_SHORT_SYMBOL] = $realtime + event_latency_ns();
      copy_deadline_ns[ERR_LONG_SYMBOL] = $realtime + event_latency_ns();
      copy_deadline_ns[ERR_INDEX_RANGE] = $realtime + event_latency_ns();
    end
    if (core_rst_n !== 1'b1) begin
      for (int index = 0; index < ERR_CORE_RESET; index++) begin
        copy_deadline_ns[index] = $realtime + event_latency_ns();
      end
    end

    // CORE_RESET goes out in the first word after the reset, which copy_latest_ns() bounds
    if (core_rst_n !== 1'b1 || core_high_edges <= 5) begin
      copy_deadline_ns[ERR_CORE_RESET] = $realtime + 64.0 * core_period_ns + 4.0 * RING_PERIOD_NS;
    end
    if (core_edge == core_reset_effect + 1 && !core_power_on_done) begin
      core_power_on_done = 1'b1;
    end
    pointer_assertion();
    port_checks();
    decoder_step();
    stream_step();
    if (window_open && drive_rd_valid) begin
      window_reads++;
    end

    // hold mode drives between transfers exactly what the last transfer drove
    if (hold_between && !presenting
        && {beat_first, beat_symbol, beat_subframe, beat_noise, beat_y_re, beat_y_im, beat_h_re, beat_h_im}
           !== {rx_first, rx_symbol, rx_subframe, rx_noise_var, rx_y_re, rx_y_im, rx_h_re, rx_h_im}) begin
      fail("bench: a data input of the sample stream moved between beats in hold mode");
    end
    if (hold_between && !drive_rd_valid && 12'(drive_rd_address) !== dec_rd_addr) begin
      fail("bench: dec_rd_addr moved between reads in hold mode");
    end
    dec_release_ptr <= 12'(release_drive);
    dec_rd_valid <= drive_rd_valid;
    dec_rd_addr <= 12'(drive_rd_address);
    rx_valid <= presenting;
    rx_first <= beat_first;
    rx_symbol <= beat_symbol;
    rx_subframe <= beat_subframe;
    rx_noise_var <= beat_noise;
    rx_y_re <= beat_y_re;
    rx_y_im <= beat_y_im;
    rx_h_re <= beat_h_re;
    rx_h_im <= beat_h_im;
  end

  // register ring

  function automatic bit ring_reset_active(longint edge_number);
    return edge_number >= ring_reset_effect && edge_number <= ring_reset_end;
  endfunction

  always @(posedge ring_clk) begin
    ring_edge++;
    previous_ring_edge_ns = ring_edge_ns;
    ring_edge_ns = $realtime;
    // events held in the core while the ring side is in reset
    if (ring_rst_n !== 1'b1 || ring_high_edges < 6) begin
      foreach (copy_deadline_ns[index]) begin
        copy_deadline_ns[index] = $realtime + event_latency_ns();
      end
    end
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges == 1 && ring_power_on_done) begin
        ring_reset_effect = ring_edge + 2;
        ring_reset_end = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end else begin
      if (ring_high_edges == 0) begin
        ring_reset_end = ring_edge + 3;
      end
      ring_low_edges = 0;
      if (ring_high_edges < 1000000) begin
        ring_high_edges++;
      end
    end
    if (ring_edge == ring_reset_effect + 1) begin
      ring_power_on_done = 1'b1;
    end

    // returning packet
    if (ring_power_on_done) begin
      // write and done are packet fields, known once a packet or an idle beat has passed
      if ($isunknown(ring_out_valid)
          || ((ring_out_valid === 1'b1 || ring_edge - 2 > ring_reset_end) && $isunknown({ring_out_write, ring_out_done}))) begin
        fail($sformatf("ring_out_valid %b, ring_out_write %b, ring_out_done %b: unknown after the ring reset",
                       ring_out_valid, ring_out_write, ring_out_done));
      end
      if (ring_in_flight.size() > 0 && ring_edge == ring_sample_edges[0] + 2) begin
        packet_t sent;
        ring_result_t result;
        longint sampled;
        sent = ring_in_flight.pop_front();
        sampled = ring_sample_edges.pop_front();
        result.sampled_ns = ring_sample_times.pop_front();
        result.lost = ring_reset_active(sampled) || ring_reset_active(sampled + 1);
        result.done = ring_out_done;
        result.write = ring_out_write;
        result.address = ring_out_addr;
        result.data = ring_out_data;
        result.served_ns = previous_ring_edge_ns;
        if (result.lost && ring_out_valid === 1'b1) begin
          fail($sformatf("packet for %h sampled in a ring reset came out", sent.address));
        end
        if (!result.lost) begin
          if (ring_out_valid !== 1'b1) begin
            fail($sformatf("packet for %h did not come out two ring edges later", sent.address));
          end else if (ring_out_addr !== sent.address || ring_out_write !== sent.write || $isunknown(ring_out_data)) begin
            fail($sformatf("packet for %h came out as address %h write %b data %h", sent.address, ring_out_addr,
                           ring_out_write, ring_out_data));
          end
        end
        ring_results.push_back(result);
      end else if (ring_out_valid === 1'b1) begin
        fail("ring_out_valid without a packet two ring edges before");
      end
    end

    // next packet, one per ring cycle
    ring_in_valid <= 1'b0;
    ring_in_write <= 1'(aux_rng.next());
    ring_in_done <= 1'(aux_rng.next());
    ring_in_addr <= 16'(aux_rng.next());
    ring_in_data <= aux_rng.next();
    if (ring_requests.size() > 0 && (ring_request_at_high < 0 || ring_high_edges == ring_request_at_high)) begin
      packet_t next;
      next = ring_requests.pop_front();
      ring_request_at_high = -1;
      ring_in_valid <= 1'b1;
      ring_in_write <= next.write;
      ring_in_done <= next.done;
      ring_in_addr <= next.address;
      ring_in_data <= next.data;
      ring_in_flight.push_back(next);
      ring_sample_edges.push_back(ring_edge + 1);
      ring_sample_times.push_back($realtime + RING_PERIOD_NS);
    end
  end

  // a stream of packets on consecutive ring cycles, and their results in order
  task automatic ring_stream(input packet_t packets[$], output ring_result_t results[$]);
    ring_results = {};
    foreach (packets[index]) begin
      ring_requests.push_back(packets[index]);
    end
    while (ring_results.size() < packets.size()) begin
      @(posedge ring_clk);
    end
    results = ring_results;
    ring_results = {};
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input bit done_in, output ring_result_t result);
    packet_t packets[$];
    ring_result_t results[$];
    packets.push_back('{write: write, address: address, data: data, done: done_in});
    ring_stream(packets, results);
    result = results[0];
    last_ring_result = result;
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    ring_result_t result;
    ring_access(1'b0, address, aux_rng.next(), 1'b0, result);
    if (result.lost || !result.done) begin
      fail($sformatf("read of register %h not served", address));
    end
    data = result.data;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, input bit expect_done = 1'b1);
    ring_result_t result;
    ring_access(1'b1, address, data, 1'b0, result);
    if (result.lost || result.done != expect_done) begin
      fail($sformatf("write of %h to register %h: done %b, expected %b", data, address, result.done, expect_done));
    end
    if (result.data !== data) begin
      fail($sformatf("write of %h to register %h came back with data %h", data, address, result.data));
    end
  endtask

  task automatic ring_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // sequencer helpers

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_stream_idle(input int limit);
    int waited;
    waited = 0;
    while (!stream_idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("the sample stream did not finish in time");
        return;
      end
    end
  endtask

  task automatic wait_started(input int limit);
    int waited;
    waited = 0;
    while (decoder_state != DECODER_RUN || core_edge <= zero_drive_edge + 3) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("the pointer start-up did not finish");
        return;
      end
    end
  endtask

  // every word the model expects is written and read back
  task automatic wait_drained(input int limit);
    int waited;
    drain = 1'b1;
    waited = 0;
    @(negedge core_clk);
    while (!(decoder_state == DECODER_RUN && next_map == model.words.size() && map_ptr == wr_seen
             && cons_ptr == map_ptr && release_ptr == cons_ptr && pending.size() == 0)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain incomplete: %0d words expected, %0d written, %0d mapped, %0d consumed",
                       model.words.size(), words_written, next_map, words_consumed));
        break;
      end
    end
    core_cycles(8);
    drain = 1'b0;
  endtask

  // events reach ERRORS through the status handshake some tens of ring cycles later
  task automatic wait_errors(input logic [31:0] expected, input int ring_limit = 120);
    logic [31:0] data;
    int waited;
    waited = 0;
    ring_read(ADDR_ERRORS, data);
    while (data !== expected && waited < ring_limit) begin
      repeat (4) @(posedge ring_clk);
      waited += 7;
      ring_read(ADDR_ERRORS, data);
    end
    if (data !== expected) begin
      fail($sformatf("ERRORS reads %h, expected %h", data, expected));
    end
  endtask

  // A core event lands in ERRORS at most 9 ring and 8 core cycles after the core edge that samples
  // its cause, plus a few ps in the synchronizers. The core period is the one the clock runs at.
  function automatic real event_latency_ns();
    return 9.0 * RING_PERIOD_NS + 8.0 * (core_period_seen_ns > core_period_ns ? core_period_seen_ns : core_period_ns)
           + SYNCHRONIZER_MARGIN_NS;
  endfunction

  function automatic real copy_deadline(input logic [31:0] bits);
    real deadline;
    deadline = 0.0;
    foreach (copy_deadline_ns[index]) begin
      if (bits[index] && copy_deadline_ns[index] > deadline) begin
        deadline = copy_deadline_ns[index];
      end
    end
    return deadline;
  endfunction

  // A clear of core events must come after the last copy that can still carry them, or that copy sets
  // the bits again. Clears are made once the stimulus behind the events has ended. The packet goes
  // out at the next rising ring edge, the node samples it one edge later and clears one edge after
  // that, so we send it at the first edge from which that clear comes after the deadline.
  task automatic clear_after_copies(input logic [31:0] bits, output real cleared_ns);
    real asked_ns;
    asked_ns = $realtime;
    while (ring_edge_ns + 3.0 * RING_PERIOD_NS <= copy_deadline(bits)) begin
      if ($realtime > asked_ns + 2.0 * event_latency_ns()) begin
        fail($sformatf("bench: the causes of ERRORS bits %h went on %0.1f ns after their clear was asked for",
                       bits, $realtime - asked_ns));
        break;
      end
      @(negedge ring_clk);
    end
    ring_write(ADDR_ERRORS, bits);
    cleared_ns = last_ring_result.sampled_ns + RING_PERIOD_NS;
    if (cleared_ns <= copy_deadline(bits)) begin
      fail($sformatf("bench: clear of %h taken at %0.3f ns, before the last copy of its events at %0.3f ns",
                     bits, cleared_ns, copy_deadline(bits)));
    end
  endtask

  // after the clear, the bits must still read 0 one latency later
  task automatic clear_errors(input logic [31:0] bits);
    logic [31:0] data;
    real cleared_ns;
    clear_after_copies(bits, cleared_ns);
    while (ring_edge_ns + 2.0 * RING_PERIOD_NS < cleared_ns + event_latency_ns()) begin
      @(negedge ring_clk);
    end
    ring_read(ADDR_ERRORS, data);
    if ((data & bits & 32'h7F) !== 32'h0) begin
      fail($sformatf("ERRORS reads %h %0.1f ns after a clear of %h", data, last_ring_result.sampled_ns - cleared_ns, bits));
    end
  endtask

  // events that must stay absent: wait long enough for them to arrive first
  task automatic check_errors_settled(input logic [31:0] expected);
    repeat (60) @(posedge ring_clk);
    ring_expect(ADDR_ERRORS, expected);
  endtask

  task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    int tries;
    tries = 0;
    ring_read(ADDR_STATUS, data);
    while ((data & mask) !== (expected & mask) && tries < 40) begin
      repeat (3) @(posedge ring_clk);
      tries++;
      ring_read(ADDR_STATUS, data);
    end
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS reads %h, expected %h under mask %h", data, expected, mask));
    end
  endtask

  task automatic configure(input config_t new_config);
    cfg = new_config;
    ring_write(ADDR_CONFIG, config_word(new_config));
    ring_expect(ADDR_CONFIG, config_word(new_config));
  endtask

  // the model starts over before the block can accept a beat
  task automatic prepare_enable();
    @(negedge core_clk);
    awaiting_start = 1'b1;
    writes_before_start = model == null ? 0 : model.words.size() - next_map;
    if (model == null) begin
      model = new(cfg.n_rb, cfg.non_mbsfn, cfg.area_id);
    end else begin
      model.restart(cfg.n_rb, cfg.non_mbsfn, cfg.area_id);
    end
    model_running = 1'b1;
    enable_state = ENABLE_CHANGING;
  endtask

  task automatic enable_block();
    prepare_enable();
    ring_write(ADDR_CONTROL, 32'd1);
    @(negedge core_clk);
    enable_state = ENABLE_ON;
  endtask

  // the core has seen enable fall well before the write comes back
  task automatic settle_disabled();
    core_cycles(12);
    enable_state = ENABLE_OFF;
    model.stop();
    model_running = 1'b0;
  endtask

  task automatic disable_block();
    @(negedge core_clk);
    enable_state = ENABLE_CHANGING;
    ring_write(ADDR_CONTROL, 32'd0);
    @(negedge core_clk);
    settle_disabled();
  endtask

  // the stream pauses where the open word holds one to four subcarriers
  task automatic hold_with_open_word();
    forever begin
      stream_hold = 1'b1;
      while (presenting) begin
        @(negedge core_clk);
      end
      if (model.data_subcarriers % 5 != 0) begin
        break;
      end
      stream_hold = 1'b0;
      core_cycles(2);
    end
  endtask

  task automatic queue_gap(input int cycles);
    segment_t gap;
    gap = '{kind: SEGMENT_GAP, symbol: 0, subframe: 0, layout_symbol: 0, beats: cycles, n_rb: cfg.n_rb,
            non_mbsfn: cfg.non_mbsfn, profile: PROFILE_RANDOM, noise: 0, sinr_db: 0.0, spacing: 0};
    stimulus.push_back(gap);
  endtask

  task automatic queue_symbol(input int symbol, input int subframe, input int beats, input profile_t profile,
                              input int noise = -1, input real sinr_db = -100.0, input int spacing = 0,
                              input int layout_symbol = -1);
    segment_t item;
    item.kind = SEGMENT_SYMBOL;
    item.symbol = symbol;
    item.subframe = subframe;
    item.layout_symbol = layout_symbol >= 0 ? layout_symbol : symbol;
    item.beats = beats;
    item.n_rb = cfg.n_rb;
    item.non_mbsfn = cfg.non_mbsfn;
    item.profile = profile;
    item.spacing = spacing;
    item.sinr_db = sinr_db > -99.0 ? sinr_db : real'(rng.range(-4, 34));
    if (profile == PROFILE_UNIFORM && noise < 0) begin
      item.noise = rng.range(0, 65535);
    end else begin
      item.noise = noise;
    end
    stimulus.push_back(item);
  endtask

  task automatic queue_subframe(input int subframe, input profile_t profile);
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, subframe, 12 * cfg.n_rb, profile);
    end
  endtask

  // resets held from time zero; the ring leaves reset first
  task automatic bring_up(input config_t first_config);
    logic [31:0] data;
    real asked_ns;
    real cleared_ns;
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_started(400);
    ring_read(ADDR_CAPABILITY, data);
    if (data !== CAPABILITY_VALUE) begin
      fail($sformatf("CAPABILITY reads %h, expected %h", data, CAPABILITY_VALUE));
    end
    if (test_name == "workload") begin
      $display("FIGURE combiner_lanes %0d", data[3:0]);
    end
    ring_expect(ADDR_CONTROL, 32'd0);
    ring_expect(ADDR_CONFIG, CONFIG_RESET);
    wait_status(32'h0004_0000, 32'h0005_0FFF);
    wait_errors(32'h1 << ERR_CORE_RESET);

    // The power runs clear without the later read, which would move their windows. Their clear waits
    // for nothing at 904.2 ps, because the start-up and the reads above take longer than the latency.
    if (test_name == "workload" || test_name == "partial" || test_name == "idle") begin
      asked_ns = $realtime;
      clear_after_copies(32'hFF, cleared_ns);
      if (cleared_ns > asked_ns + 3.0 * RING_PERIOD_NS) begin
        note($sformatf("the clear after bring-up waited %0.1f ns for the last copies", cleared_ns - asked_ns));
      end
    end else begin
      clear_errors(32'hFF);
    end
    ring_expect(ADDR_ERRORS, 32'd0);
    configure(first_config);
    enable_block();
    wait_status(32'h0005_0000, 32'h0005_0000);
  endtask

  task automatic complete_stream();
    wait_stream_idle(400000);
    core_cycles(60);
    wait_drained(40000);
    if (model.words.size() != next_map) begin
      fail($sformatf("%0d words expected, %0d written", model.words.size(), next_map));
    end
  endtask

  task automatic conclude(input logic [31:0] expected_errors = '0);
    check_errors_settled(expected_errors);
    @(negedge core_clk);
    note($sformatf("%0d beats accepted, %0d words written, %0d words checked, %0d reads checked, %0d start-ups",
                   accepted_beats, words_written, words_consumed, reads_checked, startups));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // words and subcarriers of each subframe read back, against the frame structure
  task automatic check_groups(input int first_group, input int n_rb, input int non_mbsfn, input int count);
    int expected_subcarriers;
    int expected_words;
    expected_subcarriers = data_per_subframe(n_rb, non_mbsfn);
    expected_words = (expected_subcarriers + 4) / 5;
    if (model_data_per_subframe(n_rb, non_mbsfn) != expected_subcarriers) begin
      fail($sformatf("model gives %0d data subcarriers at %0d RB and %0d non-MBSFN symbols, expected %0d",
                     model_data_per_subframe(n_rb, non_mbsfn), n_rb, non_mbsfn, expected_subcarriers));
    end
    for (int index = first_group; index < first_group + count; index++) begin
      if (index >= groups.size()) begin
        fail($sformatf("subframe %0d of the run was not read back", index));
      end else if (groups[index].words != expected_words || groups[index].subcarriers != expected_subcarriers) begin
        fail($sformatf("subframe %0d at %0d RB, %0d non-MBSFN: %0d words and %0d subcarriers, expected %0d and %0d",
                       index, n_rb, non_mbsfn, groups[index].words, groups[index].subcarriers,
                       expected_words, expected_subcarriers));
      end
    end
  endtask

  task automatic wait_beats(input longint count, input int limit);
    int waited;
    waited = 0;
    while (accepted_beats < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d beats accepted", accepted_beats, count));
        return;
      end
    end
  endtask

  // core_rst_n low for exactly this many rising edges
  task automatic pulse_core_reset(input int edges);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(edges);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_words(input longint count, input int limit);
    int waited;
    waited = 0;
    while (words_written < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d words written", words_written, count));
        return;
      end
    end
  endtask

  task automatic wait_pointer(input int pointer, input int limit);
    int waited;
    waited = 0;
    while (!(decoder_state == DECODER_RUN && wr_seen == pointer)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("dec_wr_ptr did not reach %0d, it is %0d", pointer, wr_seen));
        return;
      end
    end
  endtask

  // no pointer move for this many cycles
  task automatic wait_pointer_still(input int quiet_cycles, input int limit);
    int quiet;
    int waited;
    int pointer;
    quiet = 0;
    waited = 0;
    pointer = wr_seen;
    while (quiet < quiet_cycles) begin
      @(negedge core_clk);
      waited++;
      if (wr_seen == pointer) begin
        quiet++;
      end else begin
        quiet = 0;
        pointer = wr_seen;
      end
      if (waited > limit) begin
        fail("dec_wr_ptr did not settle");
        return;
      end
    end
  endtask

  // input waits at an opening beat and the pointer stands still
  task automatic wait_stalled(input int limit);
    int quiet;
    int waited;
    int pointer;
    quiet = 0;
    waited = 0;
    pointer = wr_seen;
    while (quiet < 40) begin
      @(negedge core_clk);
      waited++;
      if (rx_ready === 1'b0 && presenting && wr_seen == pointer) begin
        quiet++;
      end else begin
        quiet = 0;
        pointer = wr_seen;
      end
      if (waited > limit) begin
        fail("the input did not stall behind the blocked bank");
        return;
      end
    end
  endtask

  // every credit is taken: eight words wait, plus those the skid buffer's beats closed in the model
  function automatic void check_fifo_full(string where);
    int unwritten;
    unwritten = model.words.size() - next_map;
    if (unwritten < 8 || unwritten > 8 + recent_closes[0] + recent_closes[1]) begin
      fail($sformatf("%s: %0d words closed and not written with the input stalled, expected 8", where, unwritten));
    end
  endfunction

  // a switch of the blocking reads to the next word's bank lets exactly the head out
  task automatic release_one_fifo_word(output int moved);
    int pointer;
    pointer = wr_seen;
    block_follow = 1'b0;
    blocked_bank = bank_of(ring_next(wr_seen, 1));
    wait_pointer_still(30, 400);
    moved = ring_distance(pointer, wr_seen);
  endtask

  // subframes of 2 to 11 symbols, and every third one full; after a full one the stream goes on
  // without a subframe start
  task automatic queue_short_subframes(input int count, input int first_subframe);
    int symbols;
    int subframe;
    int continuation[8];
    continuation = '{1, 3, 4, 5, 6, 7, 8, 9};
    for (int index = 0; index < count; index++) begin
      symbols = index % 3 == 2 ? 12 : rng.range(2, 11);
      subframe = (first_subframe + index) % 10;
      for (int symbol = 0; symbol < symbols; symbol++) begin
        queue_symbol(symbol, subframe, 12 * cfg.n_rb, PROFILE_RANDOM);
      end
      if (symbols == 12) begin
        queue_symbol(continuation[rng.range(0, 7)], subframe, 12 * cfg.n_rb, PROFILE_RANDOM);
      end
    end
  endtask

  // after a reset the core reports it once, and the mirror shows the empty ring
  task automatic check_reset_reported();
    wait_errors(32'h1 << ERR_CORE_RESET);
    clear_errors(32'h1 << ERR_CORE_RESET);
    wait_status(32'h0005_0000 | 32'(wr_seen), 32'h0005_0FFF);
  endtask

  // Back-to-back reads find the ring edge at which a status copy lands, because a read sees the
  // registers as they are at the edge at which the node samples it. The first copy of a word latched
  // after a core reset comes no earlier than 64 core cycles after the reset ends and within four ring
  // cycles after that. A transfer that the core started before the reset may land up to three ring
  // cycles after the reset takes effect, with a word from before the reset.
  localparam int COPY_POLLS = 40;

  function automatic real copy_earliest_ns();
    return core_reset_end_ns + 64.0 * core_period_ns;
  endfunction

  function automatic real copy_latest_ns();
    return copy_earliest_ns() + 4.0 * RING_PERIOD_NS;
  endfunction

  function automatic void check_copy_time(logic [15:0] address, logic [31:0] previous, ring_result_t copy);
    note($sformatf("first copy after the core reset: register %h reads %h from the ring edge at %0.3f ns, %0.3f ns after the reset ended",
                   address, copy.data, copy.sampled_ns, copy.sampled_ns - core_reset_end_ns));
    if (copy.sampled_ns < copy_earliest_ns()) begin
      fail($sformatf("register %h changed from %h to %h %0.3f ns after the core reset ended, before the 64 core cycles (%0.3f ns)",
                     address, previous, copy.data, copy.sampled_ns - core_reset_end_ns, 64.0 * core_period_ns));
    end
    if (copy.sampled_ns > copy_latest_ns()) begin
      fail($sformatf("register %h changed %0.3f ns after the core reset ended, later than 64 core and 4 ring cycles (%0.3f ns)",
                     address, copy.sampled_ns - core_reset_end_ns, copy_latest_ns() - core_reset_end_ns));
    end
  endfunction

  task automatic poll_first_copy(input logic [15:0] address, input logic [31:0] previous, input logic [31:0] mask);
    packet_t packets[$];
    ring_result_t results[$];
    int first;
    repeat (COPY_POLLS) begin
      packets.push_back('{write: 1'b0, address: address, data: aux_rng.next(), done: 1'b0});
    end
    ring_stream(packets, results);
    first = -1;
    foreach (results[index]) begin
      if (results[index].lost || !results[index].done) begin
        fail($sformatf("poll %0d of register %h after the core reset not served", index, address));
      end else if (first < 0 && (results[index].data & mask) !== (previous & mask)) begin
        first = index;
      end
    end
    if (first < 0) begin
      fail($sformatf("register %h still reads %h %0d ring cycles after the core reset", address, previous, COPY_POLLS));
    end else if (first == 0) begin
      fail($sformatf("register %h had changed to %h by the first read after the core reset", address, results[0].data));
    end else begin
      check_copy_time(address, previous, results[first]);
    end
  endtask

  task automatic poll_core_reset_event();
    poll_first_copy(ADDR_ERRORS, 32'h0, 32'h1 << ERR_CORE_RESET);
  endtask

  // one read of poll_address in every ring cycle while polling is set; requests go in at the falling
  // edge, so that the node gets one at every rising edge
  bit          polling = 1'b0;
  logic [15:0] poll_address = ADDR_STATUS;

  always @(negedge ring_clk) begin
    if (polling) begin
      ring_requests.push_back('{write: 1'b0, address: poll_address, data: aux_rng.next(), done: 1'b0});
    end
  end

  // a STATUS word the core held before the reset: its write pointer lies between the last copy before
  // the reset and dec_wr_ptr as the reset took effect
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

  // a STATUS word latched after the reset: the start-up value 4095, or a pointer the ring has reached
  // again since
  function automatic bit word_after_reset(logic [31:0] word);
    if (word[31:19] != 0 || word[15:12] != 0) begin
      return 1'b0;
    end
    if (word[11:0] == 12'(POINTER_RESYNC)) begin
      return word[18] == 1'b0;
    end
    return word[11:0] == 12'd0 || (decoder_state == DECODER_RUN && int'(word[11:0]) <= wr_seen);
  endfunction

  int reset_trials = 0;
  int early_copies = 0;

  // A core reset of low_edges edges under reads of STATUS or ERRORS in every ring cycle. With anchor
  // set, the reset starts offset_cycles after a change of STATUS has been seen, so that it meets the
  // status handshake at a chosen phase.
  task automatic reset_under_polls(input bit anchor, input int offset_cycles, input int low_edges, input bit poll_errors);
    ring_result_t seen[$];
    logic [31:0] prior;
    logic [31:0] current;
    logic [15:0] address;
    bit have_before;
    bit copied;
    bit early;
    int scanned;
    int waited;

    ring_results = {};
    poll_address = ADDR_STATUS;
    polling = 1'b1;
    if (anchor) begin
      scanned = 1;
      waited = 0;
      while (waited < 40 * 12) begin
        @(negedge core_clk);
        waited++;
        if (ring_results.size() > scanned && ring_results[scanned].data !== ring_results[scanned - 1].data) begin
          break;
        end
        if (ring_results.size() > scanned) begin
          scanned++;
        end
      end
      if (waited >= 40 * 12) begin
        fail("STATUS did not change in 40 ring cycles with words being written");
      end
    end
    address = poll_errors ? ADDR_ERRORS : ADDR_STATUS;
    poll_address = address;
    core_cycles(offset_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(low_edges);
    core_rst_n = 1'b1;
    while (core_high_edges < 5) begin
      @(negedge core_clk);
    end
    while ($realtime < copy_latest_ns() + 6.0 * RING_PERIOD_NS) begin
      @(negedge core_clk);
    end
    polling = 1'b0;
    while (ring_requests.size() > 0 || ring_in_flight.size() > 0) begin
      @(posedge ring_clk);
    end
    seen = ring_results;
    ring_results = {};
    reset_trials++;

    // prior: the register as the reset took effect; ERRORS was cleared and no event can come
    have_before = poll_errors;
    prior = 32'h0;
    current = 32'h0;
    copied = 1'b0;
    early = 1'b0;
    foreach (seen[index]) begin
      if (seen[index].lost || !seen[index].done) begin
        fail($sformatf("read of register %h around the core reset not served", seen[index].address));
        continue;
      end
      if (seen[index].address != address) begin
        continue;
      end
      if (seen[index].sampled_ns < core_reset_effect_ns) begin
        prior = seen[index].data;
        current = prior;
        have_before = 1'b1;
        continue;
      end
      if (!have_before) begin
        fail($sformatf("no read of register %h before the core reset took effect", address));
        break;
      end
      if (poll_errors) begin
        if ((seen[index].data & ~(32'h1 << ERR_CORE_RESET)) != 0 || prior != 0) begin
          fail($sformatf("ERRORS reads %h around a core reset, where only CORE_RESET may come", seen[index].data));
        end
        if (!copied && seen[index].data[ERR_CORE_RESET]) begin
          check_copy_time(address, prior, seen[index]);
          copied = 1'b1;
        end
        continue;
      end
      if (copied || seen[index].data === current) begin
        continue;
      end

      // the one transfer from before the reset, or the first word after it
      if (!early && seen[index].sampled_ns <= core_reset_effect_ns + 3.0 * RING_PERIOD_NS) begin
        early = 1'b1;
        early_copies++;
        note($sformatf("STATUS went from %h to %h at %0.3f ns, %0.3f ns after the core reset took effect",
                       current, seen[index].data, seen[index].sampled_ns, seen[index].sampled_ns - core_reset_effect_ns));
        if (!word_before_reset(prior, seen[index].data)) begin
          fail($sformatf("STATUS went from %h to %h after the core reset took effect, not a word from before it (dec_wr_ptr %0d then)",
                         prior, seen[index].data, pointer_at_effect));
        end
      end else begin
        check_copy_time(address, current, seen[index]);
        if (!word_after_reset(seen[index].data)) begin
          fail($sformatf("STATUS first copy after the core reset reads %h, not a word latched after it", seen[index].data));
        end
        copied = 1'b1;
      end
      current = seen[index].data;
    end
    if (!copied) begin
      fail($sformatf("no copy of a word latched after the core reset reached register %h in time", address));
    end
    if (!poll_errors) begin
      ring_expect(ADDR_ERRORS, 32'h1 << ERR_CORE_RESET);
    end
  endtask

  // runs

  // two subframes at 100 RB back to back, the decoder reading code blocks in bursts
  task automatic test_workload();
    real rate;
    bring_up('{area_id: 42, n_rb: 100, non_mbsfn: 1});
    read_mode = READ_BURST;
    burst_words = 175;
    release_mode = RELEASE_CHUNK;
    release_chunk = 175;
    release_lag = 0;
    window_armed = 1'b1;
    queue_subframe(4, PROFILE_RANDOM);
    queue_subframe(5, PROFILE_RANDOM);
    wait_stream_idle(40000);
    window_armed = 1'b0;
    window_open = 1'b0;
    rate = real'(window_beats) / real'(window_valid_at_end);
    $display("FIGURE workload_start_ns %0.3f", window_start_ns);
    $display("FIGURE workload_end_ns %0.3f", window_end_ns);
    $display("FIGURE cycles %0d", window_end_edge - window_start_edge + 1);
    $display("FIGURE subcarriers_per_cycle %0.4f", rate);
    if (window_beats != 2 * 14400) begin
      fail($sformatf("%0d beats accepted in the sustained window, expected 28800", window_beats));
    end
    if (rate < 0.99) begin
      fail($sformatf("sustained rate %0.4f subcarriers per cycle, below 0.99", rate));
    end
    complete_stream();
    check_groups(0, 100, 1, 2);
    conclude();
  endtask

  // the workload's traffic at one beat and one read in four cycles; the decoder reads each word as it
  // comes and fills the other read slots by reading its unreleased words again
  task automatic test_partial();
    int window_symbols;
    int subframes;
    real cycles;
    real beat_rate;
    real read_rate;
    profile_t profile;
    profile = PROFILE_RANDOM;
    bring_up('{area_id: 42, n_rb: 100, non_mbsfn: 1});
    note($sformatf("partial load: area %0d, %0d RB, %0d non-MBSFN symbol, %s samples, beats and reads one in four",
                   cfg.area_id, cfg.n_rb, cfg.non_mbsfn, profile.name()));
    valid_mode = VALID_ONE_IN_FOUR;
    read_mode = READ_EVERY;
    read_every = 4;
    reread = 1'b1;
    release_mode = RELEASE_CHUNK;
    release_chunk = 8;
    release_lag = 24;

    // The window starts at the first beat of symbol 2. Down to a core_clk period of 833.5 ps it ends
    // with the last beat of symbol 6, and its five symbols hold two with reference signals, so 80% of
    // its beats carry data, as 79% of the workload's do. Five symbols at one beat in four last less
    // than 20 us below that period, so the window then runs over twelve symbols, or a multiple of
    // twelve, the fewest that last 20 us, across the subframe boundary into the next subframe. Any
    // twelve symbols in a row hold those of one subframe, with its non-MBSFN symbol and three with
    // reference signals, so 79% of their beats carry data, as in the workload.
    window_symbols = 5;
    while (4.0 * real'(window_symbols * 12 * cfg.n_rb - 1) * core_period_ns < 20000.0) begin
      window_symbols = window_symbols < 12 ? 12 : window_symbols + 12;
    end
    subframes = (2 + window_symbols + 11) / 12;
    window_first_beat = accepted_beats + 2 * 12 * cfg.n_rb + 1;
    window_last_beat = accepted_beats + (2 + window_symbols) * 12 * cfg.n_rb;
    window_armed = 1'b1;
    for (int subframe = 0; subframe < subframes; subframe++) begin
      queue_subframe(subframe, profile);
    end
    wait_stream_idle(80000 * subframes);
    if (real'(accepted_beats) < 0.99 * real'(subframes * 12 * 12 * cfg.n_rb)) begin
      fail("beats missing at partial load");
    end
    if (window_armed || window_open) begin
      fail("the partial-load window did not close");
    end
    cycles = real'(window_end_edge - window_start_edge + 1);
    beat_rate = real'(window_beats) / cycles;
    read_rate = real'(window_reads) / cycles;
    $display("FIGURE partial_start_ns %0.3f", window_start_ns);
    $display("FIGURE partial_end_ns %0.3f", window_end_ns);
    $display("FIGURE partial_beats_per_cycle %0.4f", beat_rate);
    $display("FIGURE partial_reads_per_cycle %0.4f", read_rate);
    if (window_end_ns - window_start_ns < 20000.0) begin
      fail($sformatf("partial-load window of %0.1f ns, expected at least 20 us", window_end_ns - window_start_ns));
    end
    if (beat_rate < 0.245 || beat_rate > 0.255 || read_rate < 0.245 || read_rate > 0.255) begin
      fail($sformatf("%0d beats and %0d reads in %0.0f cycles of the partial-load window, expected one in four each",
                     window_beats, window_reads, cycles));
    end
    reread = 1'b0;
    complete_stream();
    check_groups(0, 100, 1, subframes);

    // full load where each subframe ends in a one-subcarrier word and the data after it opens the
    // next word at once; with the ring nearly empty, rx_ready must not fall
    disable_block();
    configure('{area_id: 8, n_rb: 9, non_mbsfn: 1});
    enable_block();
    valid_mode = VALID_ALWAYS;
    read_every = 1;
    release_mode = RELEASE_IMMEDIATE;
    continued_subframes = 1'b1;
    room_checks = 0;
    for (int subframe = 2; subframe < 6; subframe++) begin
      queue_subframe(subframe, PROFILE_RANDOM);
      queue_symbol(1 + 2 * (subframe % 4), subframe, 108, PROFILE_RANDOM);
    end
    queue_subframe(6, PROFILE_RANDOM);
    complete_stream();
    if (room_checks < 4000) begin
      fail($sformatf("rx_ready was checked against room in only %0d cycles", room_checks));
    end
    conclude();
  endtask

  // no input and no reads: nothing moves
  task automatic test_idle();
    logic         ready_before;
    logic [11:0]  pointer_before;
    logic [127:0] data_before;
    logic [31:0]  status;
    longint       beats_before;
    longint       reads_before;
    real          start_ns;
    bring_up('{area_id: 255, n_rb: 6, non_mbsfn: 1});
    queue_subframe(9, PROFILE_RANDOM);
    wait_stream_idle(4000);
    core_cycles(60);
    wait_drained(4000);
    read_mode = READ_NONE;
    wait_pointer_still(400, 4000);
    @(negedge core_clk);
    ready_before = rx_ready;
    pointer_before = dec_wr_ptr;
    data_before = dec_rd_data;
    if (ready_before !== 1'b1) begin
      fail("rx_ready is not 1 while enabled with an empty ring");
    end

    // measurement window
    beats_before = accepted_beats;
    reads_before = reads_issued;
    start_ns = $realtime;
    for (int cycle = 0; cycle < 5000; cycle++) begin
      @(negedge core_clk);
      if (rx_ready !== ready_before || dec_wr_ptr !== pointer_before || dec_rd_data !== data_before
          || dec_rd_data_valid !== 1'b0 || ring_out_valid !== 1'b0) begin
        fail($sformatf("outputs moved at idle cycle %0d", cycle));
        break;
      end
      if (rx_valid !== 1'b0 || dec_rd_valid !== 1'b0 || ring_in_valid !== 1'b0) begin
        fail($sformatf("an input beat, read or ring packet at idle cycle %0d", cycle));
        break;
      end
    end
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (accepted_beats != beats_before || reads_issued != reads_before) begin
      fail($sformatf("%0d beats and %0d reads in the idle window", accepted_beats - beats_before,
                     reads_issued - reads_before));
    end
    ring_read(ADDR_STATUS, status);
    if (status[11:0] !== pointer_before || status[16] !== 1'b1 || status[18] !== 1'b1) begin
      fail($sformatf("STATUS reads %h with dec_wr_ptr %0d", status, pointer_before));
    end
    read_mode = READ_EVERY;
    read_every = 1;
    queue_subframe(0, PROFILE_RANDOM);
    complete_stream();
    conclude();
  endtask

  // markers on every dropped position at 6 and 100 RB, one and two non-MBSFN symbols
  task automatic test_rs_patterns();
    config_t plan[4];
    int first_group;
    plan[0] = '{area_id: 1, n_rb: 6, non_mbsfn: 1};
    plan[1] = '{area_id: 2, n_rb: 6, non_mbsfn: 2};
    plan[2] = '{area_id: 3, n_rb: 100, non_mbsfn: 1};
    plan[3] = '{area_id: 4, n_rb: 100, non_mbsfn: 2};
    bring_up(plan[0]);
    read_mode = READ_EVERY;
    read_every = 1;
    release_mode = RELEASE_IMMEDIATE;
    first_group = 0;
    for (int step = 0; step < 4; step++) begin
      if (step > 0) begin
        disable_block();
        configure(plan[step]);
        enable_block();
      end
      for (int subframe = 0; subframe < (plan[step].n_rb == 6 ? 2 : 1); subframe++) begin
        queue_subframe(subframe + 2 * step, PROFILE_MARKER);
      end
      wait_stream_idle(40000);
      core_cycles(60);
      wait_drained(20000);
      check_groups(first_group, plan[step].n_rb, plan[step].non_mbsfn, plan[step].n_rb == 6 ? 2 : 1);
      first_group = groups.size();
    end
    complete_stream();
    conclude();
  endtask

  // the ring fills behind a slow decoder
  task automatic test_backpressure();
    int pointer_full;
    int waited;
    bit saw_low;
    int catch_up_most;
    int steps;
    bring_up('{area_id: 99, n_rb: 50, non_mbsfn: 1});
    read_mode = READ_EVERY;
    read_every = 8;
    release_mode = RELEASE_HOLD;
    for (int subframe = 0; subframe < 3; subframe++) begin
      queue_subframe(subframe, PROFILE_RANDOM);
    end

    // ring full: the write pointer stops one word short of the release pointer
    waited = 0;
    while (!(decoder_state == DECODER_RUN && wr_seen == ring_back(release_drive, 1))) begin
      @(negedge core_clk);
      waited++;
      if (waited > 30000) begin
        fail("the ring never filled");
        break;
      end
    end
    pointer_full = wr_seen;
    note($sformatf("ring full at word %0d after %0d cycles", pointer_full, waited));
    saw_low = 1'b0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge core_clk);
      saw_low |= rx_ready === 1'b0;
      if (wr_seen != pointer_full) begin
        fail("dec_wr_ptr moved while the ring was full");
        break;
      end
    end
    if (!saw_low || rx_ready !== 1'b0) begin
      fail("rx_ready did not fall with the ring full");
    end

    // releases one by one, then in a burst
    release_mode = RELEASE_STEP;
    release_period = 6;
    core_cycles(600);
    if (ring_distance(pointer_full, wr_seen) < 80) begin
      fail($sformatf("%0d words written after 100 single releases", ring_distance(pointer_full, wr_seen)));
    end
    release_mode = RELEASE_HOLD;
    core_cycles(100);
    release_burst_request = 1'b1;
    core_cycles(60);
    if (rx_ready !== 1'b1) begin
      fail("rx_ready did not rise after a burst of releases");
    end

    // a slow decoder that releases late
    read_mode = READ_EVERY;
    read_every = 3;
    release_mode = RELEASE_CHUNK;
    release_chunk = 32;
    release_lag = 64;
    complete_stream();

    // short subframes against a full ring freed one word at a time, or by two words and a third a
    // few cycles later; every time the ring fills again up to one word short of the release pointer
    disable_block();
    configure('{area_id: 98, n_rb: 9, non_mbsfn: 1});
    enable_block();
    continued_subframes = 1'b1;
    read_mode = READ_EVERY;
    read_every = 1;
    release_mode = RELEASE_HOLD;
    queue_short_subframes(36, 3);
    waited = 0;
    while (!(decoder_state == DECODER_RUN && wr_seen == ring_back(release_ptr, 1))) begin
      @(negedge core_clk);
      waited++;
      if (waited > 60000) begin
        fail("the ring never filled behind the short subframes");
        break;
      end
    end
    catch_up_most = 0;
    steps = 0;
    for (int step = 0; step < 300 && stimulus.size() > 4; step++) begin
      steps++;
      wait_pointer_still(10, 2000);
      release_words(step % 3 == 1 ? 2 : 1);
      if (step % 3 != 0) begin
        core_cycles(rng.range(0, 12));
        release_words(1);
      end
      waited = 0;
      while (wr_seen != ring_back(release_ptr, 1) && waited < 600) begin
        @(negedge core_clk);
        waited++;
      end
      if (wr_seen != ring_back(release_ptr, 1)) begin
        fail($sformatf("with the release pointer at %0d the writes stopped at %0d", release_ptr, wr_seen));
        break;
      end
      catch_up_most = waited > catch_up_most ? waited : catch_up_most;
      core_cycles(rng.range(0, 20));
    end
    note($sformatf("ring refilled after %0d releases, each at most %0d cycles later", steps, catch_up_most));
    release_mode = RELEASE_IMMEDIATE;
    complete_stream();
    conclude();
  endtask

  // releases words the decoder has read, as long as it holds any
  task automatic release_words(input int count);
    @(negedge core_clk);
    if (ring_distance(release_ptr, cons_ptr) >= count) begin
      release_ptr = ring_next(release_ptr, count);
    end
  endtask

  // reads aimed at the bank of the next write and at its pair
  task automatic test_bank_conflict();
    longint beats_before;
    longint cycles_before;
    real rate;
    int waited;
    int base_latency;
    int steps;
    int moved;
    int first_group;
    bring_up('{area_id: 128, n_rb: 50, non_mbsfn: 1});
    read_mode = READ_CONFLICT;
    release_mode = RELEASE_CHUNK;
    release_chunk = 16;
    release_lag = 96;
    queue_subframe(0, PROFILE_RANDOM);
    wait_beats(1200, 4000);
    beats_before = accepted_beats;
    cycles_before = core_edge;
    wait_beats(7200, 12000);
    rate = real'(accepted_beats - beats_before) / real'(core_edge - cycles_before);
    note($sformatf("alternating reads: %0.4f subcarriers per cycle, %0d aimed reads", rate, conflict_reads));
    if (rate < 0.99) begin
      fail($sformatf("rate %0.4f with reads aimed at the pair being written", rate));
    end
    conflict_long = 1'b1;
    queue_subframe(1, PROFILE_RANDOM);
    beats_before = accepted_beats;
    cycles_before = core_edge;
    wait_beats(14400, 20000);
    rate = real'(accepted_beats - beats_before) / real'(core_edge - cycles_before);
    note($sformatf("long bursts on one bank: %0.4f subcarriers per cycle, %0d aimed reads", rate, conflict_reads));
    if (rate < 0.75) begin
      fail($sformatf("rate %0.4f with long read bursts on the bank being written", rate));
    end
    conflict_long = 1'b0;
    complete_stream();

    // one word at a time, each with one read aimed at its bank or at the other bank of its pair
    read_mode = READ_NONE;
    release_mode = RELEASE_HOLD;
    latency_armed = 1'b1;
    queue_symbol(0, 2, 600, PROFILE_RANDOM);
    queue_symbol(1, 2, 600, PROFILE_RANDOM, -1, -100.0, 9);
    waited = 0;
    while (latencies.size() < 4 && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    base_latency = latencies.size() > 0 ? latencies[0] : 0;
    for (int offset = 0; offset <= base_latency + 2; offset++) begin
      aim_plan.push_back('{offset: offset, partner: 1'b0});
      aim_plan.push_back('{offset: offset, partner: 1'b1});
    end
    wait_stream_idle(20000);
    core_cycles(100);
    latency_armed = 1'b0;
    check_write_latencies(base_latency);

    // the head's bank held busy until the FIFO is full, then one word let out at a time
    read_mode = READ_EVERY;
    release_mode = RELEASE_IMMEDIATE;
    for (int symbol = 2; symbol < 12; symbol++) begin
      queue_symbol(symbol, 2, 600, PROFILE_RANDOM);
    end
    complete_stream();
    disable_block();
    configure('{area_id: 129, n_rb: 9, non_mbsfn: 1});
    enable_block();
    read_mode = READ_NONE;
    release_mode = RELEASE_HOLD;
    block_follow = 1'b1;
    continued_subframes = 1'b1;
    first_group = groups.size();
    queue_subframe(3, PROFILE_RANDOM);
    queue_symbol(4, 3, 108, PROFILE_RANDOM);
    queue_subframe(4, PROFILE_RANDOM);
    wait_stalled(4000);
    check_fifo_full("the head's bank held busy");
    steps = 0;
    while (!(stream_idle() && next_map == model.words.size()) && steps < 1000) begin
      release_one_fifo_word(moved);
      steps++;
      if (moved != 1) begin
        fail($sformatf("one bank switch let %0d words out of the FIFO", moved));
      end
      if (presenting && rx_ready === 1'b0) begin
        check_fifo_full("one word let out of the FIFO");
      end
    end
    note($sformatf("%0d words let out one at a time, %0d blocking reads", steps, blocking_reads));
    blocked_bank = -1;
    read_mode = READ_EVERY;
    release_mode = RELEASE_IMMEDIATE;
    complete_stream();
    check_groups(first_group, 9, 1, 1);
    check_groups(first_group + 2, 9, 1, 1);
    if (groups.size() != first_group + 3 || groups[first_group + 1].subcarriers != 108) begin
      fail("the data after symbol 11 did not come back as 108 subcarriers between the two subframes");
    end
    conclude();
  endtask

  // the same bank delays the write by one cycle at exactly one offset, the pair's other bank never
  function automatic void check_write_latencies(int base_latency);
    int delayed;
    int aimed;
    delayed = 0;
    aimed = 0;
    foreach (latencies[index]) begin
      if (latency_aims[index].offset >= 0) begin
        aimed++;
      end
      if (latency_aims[index].offset < 0 || latency_aims[index].partner) begin
        if (latencies[index] != base_latency) begin
          fail($sformatf("write latency %0d with a read at offset %0d of the %s, expected %0d", latencies[index],
                         latency_aims[index].offset, latency_aims[index].partner ? "pair's other bank" : "word's bank",
                         base_latency));
        end
      end else if (latencies[index] == base_latency + 1) begin
        delayed++;
      end else if (latencies[index] != base_latency) begin
        fail($sformatf("write latency %0d with a read of its bank at offset %0d, expected %0d or %0d", latencies[index],
                       latency_aims[index].offset, base_latency, base_latency + 1));
      end
    end
    note($sformatf("write latency %0d edges; %0d aimed reads, %0d delayed the write", base_latency, aimed, delayed));
    if (aimed != 2 * (base_latency + 3) || delayed != 1) begin
      fail($sformatf("%0d aimed reads, %0d of them delayed the write by one cycle; expected %0d and 1",
                     aimed, delayed, 2 * (base_latency + 3)));
    end
  endfunction

  // arithmetic corners, bit-exact to the model
  task automatic test_extremes();
    int noises[12];
    bring_up('{area_id: 200, n_rb: 6, non_mbsfn: 1});
    read_mode = READ_EVERY;
    read_every = 1;
    noises = '{0, 0, 1, 2, 65535, 32768, 0, 255, 3, 65535, 1000, 0};
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, 0, 72, PROFILE_EXTREME, noises[symbol]);
    end
    noises = '{65535, 7, 0, 1, 60000, 0, 4, 0, 1, 65535, 0, 2};
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, 1, 72, PROFILE_EXTREME, noises[symbol]);
    end

    // SINR from 0 to 50 dB in 5 dB steps over one subframe, then noise-free
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, 2, 72, PROFILE_RANDOM, symbol == 11 ? 0 : NOISE_STRONG, 5.0 * (symbol - 1));
    end
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, 3, 72, PROFILE_UNIFORM, symbol % 3 == 0 ? 0 : -1);
    end

    // low noise, so that saturated XI and XQ still give graded LLRs next to the corners
    noises = '{1, 1, 2, 1, 3, 1, 4, 1, 2, 1, 8, 1};
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, 4, 72, PROFILE_EXTREME, noises[symbol]);
    end
    complete_stream();
    conclude();
  endtask

  // one data subcarrier, then idle
  task automatic test_isolated();
    int pointer_before;
    int first_group;
    int symbols[40];
    int short_lengths[6];
    int expected;
    short_lengths = '{2, 3, 5, 6, 8, 9};
    bring_up('{area_id: 33, n_rb: 6, non_mbsfn: 1});
    read_mode = READ_EVERY;
    read_every = 1;

    // closed by enable falling
    queue_symbol(0, 0, 72, PROFILE_RANDOM);
    queue_symbol(1, 0, 1, PROFILE_RANDOM);
    wait_stream_idle(2000);
    pointer_before = wr_seen;
    core_cycles(400);
    if (wr_seen != pointer_before || model.words.size() != 0) begin
      fail("a word was written before the lone subcarrier's word was closed");
    end
    disable_block();
    core_cycles(100);
    wait_drained(2000);
    if (words_written != 1 || groups.size() != 1 || groups[0].subcarriers != 1) begin
      fail($sformatf("%0d words written after one subcarrier and enable falling", words_written));
    end

    // closed by the next subframe start
    enable_block();
    queue_symbol(0, 3, 72, PROFILE_RANDOM);
    queue_symbol(1, 3, 1, PROFILE_RANDOM);
    queue_gap(400);
    queue_symbol(0, 4, 1, PROFILE_RANDOM);
    wait_stream_idle(2000);
    core_cycles(300);
    if (words_written != 2) begin
      fail($sformatf("300 cycles after subframe 4 started, %0d words are written; the open word of subframe 3 is missing",
                     words_written));
    end else begin
      wait_drained(2000);
      if (groups.size() != 2 || groups[1].subcarriers != 1) begin
        fail("the lone subcarrier of subframe 3 did not come back alone in its word");
      end
    end
    wait_errors(32'h1 << ERR_SHORT_SYMBOL);
    clear_errors(32'h1 << ERR_SHORT_SYMBOL);

    // the last symbol of a subframe with every subcarrier alone in the datapath
    disable_block();
    enable_block();
    for (int symbol = 0; symbol < 11; symbol++) begin
      queue_symbol(symbol, 5, 72, PROFILE_RANDOM);
    end
    queue_symbol(11, 5, 72, PROFILE_RANDOM, -1, 20.0, 37);
    complete_stream();
    check_groups(2, 6, 1, 1);

    // short subframes whose last word is partial, each closed by the next subframe start, while
    // reads on the bank being written keep words waiting in the FIFO
    read_mode = READ_CONFLICT;
    conflict_long = 1'b1;
    conflict_period = 97;
    conflict_burst_cycles = 40;
    release_mode = RELEASE_CHUNK;
    release_chunk = 8;
    release_lag = 24;
    first_group = groups.size();
    for (int index = 0; index < 40; index++) begin
      symbols[index] = short_lengths[index % 6];
      for (int symbol = 0; symbol < symbols[index]; symbol++) begin
        queue_symbol(symbol, index % 10, 72, PROFILE_RANDOM);
      end
    end
    queue_subframe(6, PROFILE_RANDOM);
    complete_stream();
    for (int index = 0; index < 40; index++) begin
      expected = 0;
      for (int symbol = 0; symbol < symbols[index]; symbol++) begin
        for (int k = 0; k < 72; k++) begin
          expected += is_dropped(symbol, k, 1) ? 0 : 1;
        end
      end
      if (first_group + index >= groups.size() || groups[first_group + index].subcarriers != expected
          || groups[first_group + index].words != (expected + 4) / 5) begin
        fail($sformatf("short subframe %0d of %0d symbols did not come back as %0d subcarriers", index,
                       symbols[index], expected));
      end
    end
    check_groups(first_group + 40, 6, 1, 1);
    conclude();
  endtask

  // core resets: a release in flight, mid-traffic, a full FIFO, right after step 1, in mid-subframe,
  // and across the phases of the status handshake, where STATUS and ERRORS are read in every ring cycle
  task automatic test_core_reset();
    int old_address;
    int sweep_subframe;
    int waited;
    longint words_before;
    longint beats_before;
    int first_group;
    bring_up('{area_id: 90, n_rb: 25, non_mbsfn: 2});
    read_mode = READ_EVERY;
    read_every = 1;
    release_mode = RELEASE_IMMEDIATE;
    reads_during_reset = 1'b1;

    // words 0 to 199 written, 100 released, 100 to 109 read and still being decoded
    queue_symbol(0, 0, 300, PROFILE_RANDOM);
    queue_symbol(1, 0, 300, PROFILE_RANDOM);
    queue_symbol(2, 0, 300, PROFILE_RANDOM);
    queue_symbol(3, 0, 300, PROFILE_RANDOM);
    queue_symbol(4, 0, 300, PROFILE_RANDOM);
    queue_symbol(5, 0, 250, PROFILE_RANDOM);
    read_stop = 110;
    release_stop = 100;
    wait_stream_idle(6000);
    wait_pointer(200, 400);
    core_cycles(40);
    if (cons_ptr != 110 || release_drive != 100 || pending.size() != 0) begin
      fail($sformatf("before the reset: %0d words read, release pointer %0d", cons_ptr, release_drive));
    end

    // the decoder finishes and releases 110 after the reset took effect, then answers 4095
    resync_delay = 7;
    zero_delay = 7;
    late_release = 110;
    late_release_offset = 3;
    pulse_core_reset(16);
    if (decoder_state == DECODER_RUN) begin
      fail("the core reset was not observed");
    end
    read_stop = -1;
    release_stop = -1;
    wait_started(400);
    late_release = -1;
    check_reset_reported();

    // the ring came out empty: with nothing released, all but one word fill
    release_mode = RELEASE_HOLD;
    core_cycles(100);
    if (wr_seen != 0) begin
      fail($sformatf("dec_wr_ptr is %0d after the start-up with no input", wr_seen));
    end
    for (int subframe = 1; subframe < 7; subframe++) begin
      queue_subframe(subframe, PROFILE_RANDOM);
    end
    wait_pointer(RING_WORDS - 1, 30000);
    wait_pointer_still(200, 1000);
    if (wr_seen != RING_WORDS - 1 || rx_ready !== 1'b0) begin
      fail($sformatf("after the start-up the ring filled to %0d words", wr_seen));
    end
    release_mode = RELEASE_IMMEDIATE;
    wait_stream_idle(20000);
    core_cycles(60);
    wait_drained(20000);

    // a release in flight as the reset comes, and a read of a word written before it
    read_every = 2;
    release_mode = RELEASE_CHUNK;
    release_chunk = 24;
    release_lag = 80;
    for (int subframe = 7; subframe < 10; subframe++) begin
      queue_subframe(subframe, PROFILE_RANDOM);
    end
    wait_beats(accepted_beats + 3600 + 1700, 8000);
    if (ring_distance(release_ptr, cons_ptr) < 8) begin
      fail("the decoder holds too few words for the core reset");
    end
    old_address = ring_back(map_ptr, 1);
    @(negedge core_clk);
    release_burst_request = 1'b1;
    core_rst_n = 1'b0;
    special_reads.push_back('{address: old_address, kind: EXPECT_OLD});
    core_cycles(20);
    if (dec_wr_ptr !== 12'hFFF || rx_ready !== 1'b0) begin
      fail("dec_wr_ptr is not 4095 or rx_ready not 0 during the core reset");
    end
    ring_expect(ADDR_CONTROL, 32'd1);
    ring_expect(ADDR_CONFIG, config_word(cfg));
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_started(400);
    check_reset_reported();

    // the shortest reset, with the decoder answering 4095 as late as it may
    words_before = words_written;
    queue_subframe(0, PROFILE_RANDOM);
    queue_subframe(1, PROFILE_RANDOM);
    wait_beats(accepted_beats + 3600, 10000);
    if (words_written == words_before) begin
      fail("nothing written after the core reset");
    end
    pulse_core_reset(16);
    poll_core_reset_event();
    wait_started(400);
    check_reset_reported();

    // a full FIFO and reads in flight; the writes start draining as the reset comes
    read_every = 1;
    release_mode = RELEASE_IMMEDIATE;
    queue_subframe(2, PROFILE_RANDOM);
    words_before = words_written;
    wait_words(words_before + 60, 8000);
    release_mode = RELEASE_HOLD;
    block_follow = 1'b1;
    wait_stalled(2000);
    check_fifo_full("before the core reset");
    @(negedge core_clk);
    block_follow = 1'b0;
    core_rst_n = 1'b0;
    core_cycles(16);
    core_rst_n = 1'b1;
    release_mode = RELEASE_IMMEDIATE;
    wait_started(400);
    check_reset_reported();
    wait_stream_idle(20000);
    core_cycles(60);
    wait_drained(20000);

    // a second reset right after step 1, before the decoder's answer of 0, with a registered decoder
    // and then with a slower one
    for (int trial = 0; trial < 2; trial++) begin
      resync_delay = 1;
      zero_delay = trial == 0 ? 1 : 6;
      pulse_core_reset(16);
      while (decoder_state != DECODER_SAW_ZERO) begin
        @(negedge core_clk);
      end
      core_rst_n = 1'b0;
      core_cycles(16);
      core_rst_n = 1'b1;
      poll_core_reset_event();
      wait_started(400);
      check_reset_reported();
      queue_subframe(3 + trial, PROFILE_RANDOM);
      wait_stream_idle(20000);
      core_cycles(60);
      wait_drained(20000);
    end

    // a reset that ends in symbol 5 of a 100 RB subframe: the rest of it is discarded
    disable_block();
    configure('{area_id: 91, n_rb: 100, non_mbsfn: 1});
    enable_block();
    resync_delay = 3;
    zero_delay = 2;
    queue_subframe(6, PROFILE_RANDOM);
    queue_subframe(7, PROFILE_RANDOM);
    beats_before = accepted_beats;
    wait_beats(beats_before + 5 * 1200 + 300, 12000);
    pulse_core_reset(16);
    wait_started(400);
    first_group = groups.size();
    complete_stream();
    check_groups(first_group, 100, 1, 1);
    if (groups.size() != first_group + 1) begin
      fail($sformatf("%0d subframes read back after the reset in symbol 5, expected 1", groups.size() - first_group));
    end
    check_reset_reported();
    check_errors_settled(32'h0);

    // STATUS and ERRORS through a long core reset and until the first copy after it
    wait_status(32'h0005_0000 | 32'(wr_seen), 32'h0005_0FFF);
    for (int trial = 0; trial < 2; trial++) begin
      reset_under_polls(1'b0, 40, 200, trial == 1);
      wait_started(400);
      check_reset_reported();
      check_errors_settled(32'h0);
    end

    // resets of 16 edges at every phase of the status handshake: the reset is reported once
    for (int trial = 0; trial < 16; trial++) begin
      @(posedge ring_clk);
      repeat (trial % 8) @(posedge ring_clk);
      core_cycles(1 + 3 * (trial / 2));
      pulse_core_reset(16);
      poll_core_reset_event();
      wait_started(400);
      check_reset_reported();
      check_errors_settled(32'h0);
    end

    // Twenty reset start times spread over 100 ns after a change of STATUS, with words being written,
    // each under reads of STATUS and again under reads of ERRORS. Some of them meet a status request
    // that the core has just raised. The stream starts a new subframe after each reset, so that the
    // writes resume soon.
    disable_block();
    configure('{area_id: 92, n_rb: 6, non_mbsfn: 1});
    enable_block();
    resync_delay = 2;
    zero_delay = 2;
    reset_trials = 0;
    early_copies = 0;
    sweep_subframe = 0;
    for (int trial = 0; trial < 40; trial++) begin
      while (stimulus.size() < 24) begin
        queue_subframe(sweep_subframe % 10, PROFILE_RANDOM);
        sweep_subframe++;
      end
      wait_started(400);
      waited = 0;
      while (wr_seen < 8 && waited < 4000) begin
        @(negedge core_clk);
        waited++;
      end
      if (wr_seen < 8) begin
        fail($sformatf("only %0d words written before reset trial %0d", wr_seen, trial));
      end
      reset_under_polls(1'b1, $rtoi(real'(trial / 2) * 5.0 / core_period_ns + 0.5), 16, trial % 2 == 1);
      stimulus = {};
      wait_started(400);
      wait_errors(32'h1 << ERR_CORE_RESET);
      clear_errors(32'h1 << ERR_CORE_RESET);
    end
    note($sformatf("%0d of %0d resets under reads of STATUS saw a word from before the reset copied after it took effect",
                   early_copies, reset_trials / 2));
    wait_stream_idle(4000);
    core_cycles(60);
    wait_drained(4000);
    first_group = groups.size();
    queue_subframe(8, PROFILE_RANDOM);
    complete_stream();
    check_groups(first_group, 6, 1, 1);
    check_errors_settled(32'h0);
    conclude();
  endtask

  // a ring reset in mid-traffic, then the reset value of every register
  task automatic test_ring_reset();
    ring_result_t result;
    packet_t packets[$];
    ring_result_t results[$];
    logic [31:0] expected;
    config_t run_config;
    run_config = '{area_id: 17, n_rb: 12, non_mbsfn: 1};
    bring_up(run_config);
    read_mode = READ_EVERY;
    read_every = 2;
    release_mode = RELEASE_IMMEDIATE;
    for (int subframe = 0; subframe < 4; subframe++) begin
      queue_subframe(subframe, PROFILE_RANDOM);
    end
    wait_beats(1728 + 900, 6000);

    // a packet sampled in the reset is dropped; one in the first cycle after it is served
    @(negedge ring_clk);
    enable_state = ENABLE_CHANGING;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_access(1'b0, ADDR_CAPABILITY, 32'd0, 1'b0, result);
    if (!result.lost) begin
      fail("a packet sampled in the ring reset was not dropped");
    end
    @(negedge core_clk);
    settle_disabled();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_request_at_high = 4;
    ring_access(1'b0, ADDR_CONTROL, 32'h5555_5555, 1'b0, result);
    if (result.lost || !result.done || result.data !== 32'd0) begin
      fail($sformatf("read of CONTROL in the first ring cycle after the reset: lost %b done %b data %h",
                     result.lost, result.done, result.data));
    end
    ring_expect(ADDR_CONFIG, CONFIG_RESET);
    ring_expect(ADDR_CAPABILITY, CAPABILITY_VALUE);

    // the block stays stopped and the decoder is still served
    for (int cycle = 0; cycle < 600; cycle++) begin
      @(negedge core_clk);
      if (rx_ready !== 1'b0) begin
        fail("rx_ready rose after the ring reset");
        break;
      end
    end
    if (next_map != model.words.size() || map_ptr != wr_seen) begin
      fail("the open word was not closed after the ring reset");
    end
    configure(run_config);
    enable_block();
    complete_stream();

    // every register's reset value: the core is held in reset across the ring reset, so that no status
    // copy can come in, and ERRORS holds an event before
    special_reads.push_back('{address: 2560, kind: EXPECT_ZERO});
    wait_errors(32'h1 << ERR_READ_RANGE);
    ring_expect(ADDR_CONTROL, 32'h1);
    ring_expect(ADDR_CONFIG, config_word(run_config));
    @(negedge core_clk);
    enable_state = ENABLE_CHANGING;
    core_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge core_clk);
    settle_disabled();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_request_at_high = 4;
    packets = {};
    for (int offset = 0; offset < 16; offset++) begin
      packets.push_back('{write: 1'b0, address: 16'h5000 | 16'(offset), data: aux_rng.next(), done: 1'b0});
    end
    ring_stream(packets, results);
    foreach (results[offset]) begin
      case (offset)
        0: expected = CAPABILITY_VALUE;
        2: expected = CONFIG_RESET;
        default: expected = 32'h0;
      endcase
      if (results[offset].lost || !results[offset].done || results[offset].data !== expected) begin
        fail($sformatf("register %h after the ring reset: lost %b done %b data %h, expected %h", 16'h5000 | 16'(offset),
                       results[offset].lost, results[offset].done, results[offset].data, expected));
      end
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_started(400);
    wait_errors(32'h1 << ERR_CORE_RESET);
    clear_errors(32'h1 << ERR_CORE_RESET);
    wait_status(32'h0004_0000, 32'h0007_0FFF);
    configure(run_config);
    enable_block();
    queue_subframe(4, PROFILE_RANDOM);
    complete_stream();
    conclude();
  endtask

  // stream, pointer and register errors one after another, then the words that cut subframes leave open
  task automatic test_errors();
    int pointer_before;
    int first_group;
    int random_symbol;
    int random_beats;
    int stream_subframe;
    int subframe_field;
    config_t refused;
    config_t fields[4];
    logic [31:0] status;
    bring_up('{area_id: 61, n_rb: 6, non_mbsfn: 1});
    read_mode = READ_EVERY;
    read_every = 1;
    queue_subframe(0, PROFILE_RANDOM);
    wait_stream_idle(3000);

    // reads beyond the ring
    special_reads.push_back('{address: 2560, kind: EXPECT_ZERO});
    special_reads.push_back('{address: 3333, kind: EXPECT_ZERO});
    special_reads.push_back('{address: 4095, kind: EXPECT_ZERO});
    wait_errors(32'h1 << ERR_READ_RANGE);
    clear_errors(32'h1 << ERR_READ_RANGE);

    // short symbol
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, 1, symbol == 4 ? 31 : 72, PROFILE_RANDOM);
    end
    wait_stream_idle(3000);
    wait_errors(32'h1 << ERR_SHORT_SYMBOL);
    clear_errors(32'h1 << ERR_SHORT_SYMBOL);

    // long symbol
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, 2, symbol == 7 ? 81 : 72, PROFILE_RANDOM);
    end
    wait_stream_idle(3000);
    wait_errors(32'h1 << ERR_LONG_SYMBOL);
    clear_errors(32'h1 << ERR_LONG_SYMBOL);

    // symbol and subframe indices out of range
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol == 5 ? 12 : symbol, 3, 72, PROFILE_RANDOM, -1, -100.0, 0, symbol);
    end
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, symbol == 8 ? 11 : 4, 72, PROFILE_RANDOM);
    end
    queue_subframe(5, PROFILE_RANDOM);
    wait_stream_idle(6000);
    wait_errors(32'h1 << ERR_INDEX_RANGE);
    clear_errors(32'h1 << ERR_INDEX_RANGE);
    if (model.short_symbols != 1 || model.long_symbols != 9 || model.index_errors != 2) begin
      fail($sformatf("model counted %0d short symbols, %0d long-symbol beats, %0d index errors; the stream had 1, 9 and 2",
                     model.short_symbols, model.long_symbols, model.index_errors));
    end

    // a release pointer beyond the ring stops writing until it returns
    core_cycles(60);
    wait_drained(3000);
    @(negedge core_clk);
    release_override = 3000;
    queue_subframe(6, PROFILE_RANDOM);
    core_cycles(20);
    pointer_before = wr_seen;
    core_cycles(500);
    if (wr_seen != pointer_before) begin
      fail("words written while dec_release_ptr was beyond the ring");
    end
    if (rx_ready !== 1'b0) begin
      fail("rx_ready stayed 1 while dec_release_ptr was beyond the ring");
    end
    release_override = -1;
    wait_errors(32'h1 << ERR_RELEASE_RANGE);
    clear_errors(32'h1 << ERR_RELEASE_RANGE);
    wait_stream_idle(3000);

    // configuration writes refused while enabled and out of range
    ring_write(ADDR_CONFIG, config_word('{area_id: 5, n_rb: 50, non_mbsfn: 2}), 1'b0);
    ring_expect(ADDR_CONFIG, config_word(cfg));
    wait_errors(32'h1 << ERR_CONFIG_REFUSED);
    clear_errors(32'h1 << ERR_CONFIG_REFUSED);
    disable_block();
    refused = cfg;
    for (int attempt = 0; attempt < 5; attempt++) begin
      refused = cfg;
      case (attempt)
        0: refused.n_rb = 5;
        1: refused.n_rb = 101;
        2: refused.n_rb = 0;
        3: refused.non_mbsfn = 0;
        default: refused.non_mbsfn = 3;
      endcase
      ring_write(ADDR_CONFIG, config_word(refused), 1'b0);
      ring_expect(ADDR_CONFIG, config_word(cfg));
    end
    wait_errors(32'h1 << ERR_CONFIG_REFUSED);

    // write-1-to-clear touches only the bits written
    special_reads.push_back('{address: 2600, kind: EXPECT_ZERO});
    wait_errors((32'h1 << ERR_CONFIG_REFUSED) | (32'h1 << ERR_READ_RANGE));
    clear_errors(32'h1 << ERR_READ_RANGE);
    ring_expect(ADDR_ERRORS, 32'h1 << ERR_CONFIG_REFUSED);
    clear_errors(32'h0);
    ring_expect(ADDR_ERRORS, 32'h1 << ERR_CONFIG_REFUSED);
    clear_errors(32'hFFFF_FF80);
    ring_expect(ADDR_ERRORS, 32'h1 << ERR_CONFIG_REFUSED);
    clear_errors(32'h1 << ERR_CONFIG_REFUSED);
    ring_expect(ADDR_ERRORS, 32'h0);

    // read-only registers
    ring_write(ADDR_CAPABILITY, 32'h0);
    ring_write(ADDR_CAPABILITY, 32'hFFFF_FFFF);
    ring_expect(ADDR_CAPABILITY, CAPABILITY_VALUE);
    wait_status(32'h0004_0000 | 32'(wr_seen), 32'hFFFF_FFFF);
    ring_read(ADDR_STATUS, status);
    ring_write(ADDR_STATUS, ~status);
    ring_write(ADDR_STATUS, 32'h0);
    ring_expect(ADDR_STATUS, status);

    // every field of CONTROL and CONFIG read back, with the unlisted bits written as 1 and read as 0
    ring_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    ring_expect(ADDR_CONTROL, 32'h0);
    fields[0] = '{area_id: 255, n_rb: 100, non_mbsfn: 2};
    fields[1] = '{area_id: 0, n_rb: 6, non_mbsfn: 1};
    fields[2] = '{area_id: 165, n_rb: 85, non_mbsfn: 2};
    fields[3] = '{area_id: 90, n_rb: 42, non_mbsfn: 1};
    foreach (fields[index]) begin
      ring_write(ADDR_CONFIG, config_word(fields[index]) | 32'hFFFC_8000);
      ring_expect(ADDR_CONFIG, config_word(fields[index]));
    end

    // empty window addresses read 0, ignore writes and reach no register
    special_reads.push_back('{address: 2600, kind: EXPECT_ZERO});
    wait_errors(32'h1 << ERR_READ_RANGE);
    for (int offset = 5; offset < 16; offset++) begin
      ring_write(16'h5000 | 16'(offset), 32'hFFFF_FFFF);
      ring_expect(16'h5000 | 16'(offset), 32'h0);
    end
    ring_expect(ADDR_CONTROL, 32'h0);
    ring_expect(ADDR_CONFIG, config_word(fields[3]));
    ring_expect(ADDR_ERRORS, 32'h1 << ERR_READ_RANGE);
    clear_errors(32'h1 << ERR_READ_RANGE);
    check_errors_settled(32'h0);

    // foreign and served packets
    begin
      ring_result_t result;
      ring_access(1'b0, 16'h4FF3, 32'h1234_5678, 1'b0, result);
      if (result.done || result.data !== 32'h1234_5678 || result.address !== 16'h4FF3) begin
        fail("a packet outside the window was changed");
      end
      ring_access(1'b1, ADDR_CONTROL, 32'h1, 1'b1, result);
      if (!result.done || result.data !== 32'h1) begin
        fail("a packet already served was changed");
      end
      ring_expect(ADDR_CONTROL, 32'h0);
      ring_access(1'b0, 16'h5104, 32'h0, 1'b0, result);
      if (result.done || result.data !== 32'h0) begin
        fail("a packet for the next window was served");
      end
    end
    configure('{area_id: 62, n_rb: 7, non_mbsfn: 2});
    enable_block();
    ring_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    ring_expect(ADDR_CONTROL, 32'h1);
    queue_subframe(7, PROFILE_RANDOM);
    complete_stream();

    // symbol 11 one beat short, then the first beat of a data symbol that starts no subframe: that
    // subcarrier goes on filling the open word and is not the subframe's last
    continued_subframes = 1'b1;
    first_group = groups.size();
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, 8, symbol == 11 ? 83 : 84, PROFILE_RANDOM);
    end
    queue_symbol(3, 8, 84, PROFILE_RANDOM);
    queue_subframe(9, PROFILE_RANDOM);
    complete_stream();
    if (groups.size() != first_group + 2 || groups[first_group].subcarriers != data_per_subframe(7, 2) - 1 + 84) begin
      fail("symbol 11 short by one beat and the data after it did not come back as one subframe");
    end
    check_groups(first_group + 1, 7, 2, 1);
    wait_errors(32'h1 << ERR_SHORT_SYMBOL);
    clear_errors(32'h1 << ERR_SHORT_SYMBOL);

    // short, long, reordered and out-of-range symbols in a random mix
    for (int index = 0; index < 400; index++) begin
      random_symbol = rng.range(0, 3) == 0 ? 0 : rng.range(0, 13);
      random_beats = rng.range(0, 3) == 0 ? rng.range(1, 6) : (rng.range(0, 1) == 0 ? 84 : rng.range(70, 90));
      if (random_symbol == 0) begin
        stream_subframe = rng.range(0, 10);
      end
      subframe_field = rng.range(0, 8) == 0 ? rng.range(10, 15) : stream_subframe;
      queue_symbol(random_symbol, subframe_field, random_beats, PROFILE_RANDOM, -1, -100.0,
                   rng.range(0, 4) == 0 ? rng.range(1, 3) : 0, random_symbol);
      if (rng.range(0, 20) == 0) begin
        queue_gap(rng.range(1, 40));
      end
    end
    queue_subframe(0, PROFILE_RANDOM);
    complete_stream();
    wait_errors((32'h1 << ERR_SHORT_SYMBOL) | (32'h1 << ERR_LONG_SYMBOL) | (32'h1 << ERR_INDEX_RANGE));
    clear_errors(32'hFF);

    // subframes of one to five data subcarriers, each ended by the next subframe start right after
    // its data: their words carry their own subframe's scrambling
    for (int count = 1; count <= 5; count++) begin
      queue_symbol(0, count, 84, PROFILE_RANDOM);
      queue_symbol(3, count, count, PROFILE_RANDOM);
    end
    queue_subframe(7, PROFILE_RANDOM);
    complete_stream();
    wait_errors(32'h1 << ERR_SHORT_SYMBOL);
    clear_errors(32'h1 << ERR_SHORT_SYMBOL);

    open_word_cases();
    paused_start_cases();
    conclude(32'h1 << ERR_SHORT_SYMBOL);
  endtask

  // enable falls and rises in mid-subframe, and a new configuration while disabled
  task automatic test_enable();
    int words_before;
    longint beats_before;
    int first_group;
    packet_t packets[$];
    ring_result_t results[$];
    bring_up('{area_id: 150, n_rb: 12, non_mbsfn: 1});
    read_mode = READ_EVERY;
    read_every = 3;
    release_mode = RELEASE_IMMEDIATE;
    for (int subframe = 0; subframe < 3; subframe++) begin
      queue_subframe(subframe, PROFILE_RANDOM);
    end
    wait_beats(1728 + 1000, 6000);
    hold_with_open_word();
    words_before = model.words.size();
    disable_block();
    stream_hold = 1'b0;
    core_cycles(100);
    if (model.words.size() != words_before + 1) begin
      fail("the model closed no word when enable fell");
    end
    if (next_map != model.words.size() || map_ptr != wr_seen) begin
      fail("the open word was not closed when enable fell");
    end
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge core_clk);
      if (rx_ready !== 1'b0) begin
        fail("rx_ready rose while disabled");
        break;
      end
    end
    if (cons_ptr != wr_seen) begin
      fail("reads were not served while disabled");
    end

    // the rest of subframe 1 is accepted and discarded
    enable_block();
    wait_beats(3 * 1728, 6000);
    wait_stream_idle(4000);
    core_cycles(60);
    wait_drained(4000);
    if (groups.size() != 3 || groups[1].subcarriers >= data_per_subframe(12, 1)) begin
      fail($sformatf("%0d subframes read back around the enable toggle", groups.size()));
    end
    check_groups(2, 12, 1, 1);

    // a new configuration and the enable in one packet stream; the write after the enable is refused
    disable_block();
    wait_status(32'h0, 32'h0001_0000);
    cfg = '{area_id: 3, n_rb: 6, non_mbsfn: 2};
    prepare_enable();
    packets.push_back('{write: 1'b1, address: ADDR_CONFIG, data: config_word(cfg), done: 1'b0});
    packets.push_back('{write: 1'b1, address: ADDR_CONTROL, data: 32'd1, done: 1'b0});
    packets.push_back('{write: 1'b1, address: ADDR_CONFIG, data: config_word('{area_id: 4, n_rb: 7, non_mbsfn: 1}), done: 1'b0});
    packets.push_back('{write: 1'b0, address: ADDR_CONFIG, data: 32'd0, done: 1'b0});
    packets.push_back('{write: 1'b0, address: ADDR_CONTROL, data: 32'd0, done: 1'b0});
    ring_stream(packets, results);
    if (results[0].done !== 1'b1 || results[1].done !== 1'b1 || results[2].done !== 1'b0
        || results[3].data !== config_word(cfg) || results[4].data !== 32'd1) begin
      fail($sformatf("packet stream: done %b%b%b, CONFIG %h, CONTROL %h", results[0].done, results[1].done,
                     results[2].done, results[3].data, results[4].data));
    end
    @(negedge core_clk);
    enable_state = ENABLE_ON;
    wait_errors(32'h1 << ERR_CONFIG_REFUSED);
    clear_errors(32'h1 << ERR_CONFIG_REFUSED);
    queue_subframe(8, PROFILE_RANDOM);
    queue_subframe(9, PROFILE_RANDOM);
    complete_stream();
    check_groups(3, 6, 2, 2);

    // stopped in symbol 5 of a 100 RB subframe with the stream still presenting: after enable rises
    // again the rest of that subframe is accepted and discarded, and nothing is written before the next
    disable_block();
    configure('{area_id: 151, n_rb: 100, non_mbsfn: 1});
    enable_block();
    read_every = 1;
    queue_subframe(0, PROFILE_RANDOM);
    queue_subframe(1, PROFILE_RANDOM);
    beats_before = accepted_beats;
    wait_beats(beats_before + 5 * 1200 + 500, 12000);
    disable_block();
    core_cycles(200);
    enable_block();
    first_group = groups.size();
    complete_stream();
    check_groups(first_group, 100, 1, 1);
    if (groups.size() != first_group + 1 || groups[first_group - 1].subcarriers >= data_per_subframe(100, 1)) begin
      fail("the subframe stopped in symbol 5 was not cut short, or more subframes came back");
    end
    conclude();
  endtask

  task automatic check_group(input int index, input int subcarriers);
    if (index >= groups.size()) begin
      fail($sformatf("subframe %0d of the run was not read back", index));
    end else if (groups[index].subcarriers != subcarriers || groups[index].words != (subcarriers + 4) / 5) begin
      fail($sformatf("subframe %0d: %0d words and %0d subcarriers, expected %0d and %0d", index, groups[index].words,
                     groups[index].subcarriers, (subcarriers + 4) / 5, subcarriers));
    end
  endtask

  // A subframe cut short after beat number beats, then optionally quiet_cycles without input, then the
  // next subframe. Until that subframe starts, the open word waits and nothing is written. Its first beat
  // closes the open word in the model, and 60 cycles later, before any data of the new subframe can
  // reach the ring, exactly the closed words are written.
  task automatic check_cut_subframe(input longint beats, input int quiet_cycles, input bit word_open);
    int closed;
    int pointer;
    wait_beats(beats, 200000);
    closed = model.words.size();
    if (quiet_cycles > 0) begin
      core_cycles(100);
      if (next_map != model.words.size() || map_ptr != wr_seen) begin
        fail("the words closed before the cut were not all written 100 cycles later");
      end
      pointer = wr_seen;
      core_cycles(quiet_cycles);
      if (wr_seen != pointer) begin
        fail($sformatf("%0d words written with no input after a cut subframe", ring_distance(pointer, wr_seen)));
      end
      if (rx_ready !== 1'b1) begin
        fail("rx_ready is 0 with an open word and an empty ring");
      end
    end
    wait_beats(beats + 1, quiet_cycles + 20000);
    if (model.words.size() - closed != int'(word_open)) begin
      fail($sformatf("the model closed %0d words at the next subframe's first beat, expected %0d",
                     model.words.size() - closed, int'(word_open)));
    end
    core_cycles(60);
    if (next_map != model.words.size() || map_ptr != wr_seen) begin
      fail($sformatf("60 cycles after the next subframe's first beat, %0d of %0d closed words are written and the pointer is %0d words past them",
                     next_map, model.words.size(), ring_distance(map_ptr, wr_seen)));
    end
  endtask

  // words that a cut subframe leaves open, closed by the next subframe start or by enable falling
  task automatic open_word_cases();
    int first_group;
    int pointer;
    int waited;
    longint beats;
    longint start_edge;
    longint start_beats;
    real rate;
    disable_block();
    configure('{area_id: 71, n_rb: 100, non_mbsfn: 1});
    enable_block();
    read_mode = READ_EVERY;
    read_every = 1;
    release_mode = RELEASE_IMMEDIATE;
    continued_subframes = 1'b0;

    // symbol 11 two beats short: three of its 11,398 subcarriers wait in the open word through a gap.
    // Subframe 1 then ends after symbol 5, where 5,400 subcarriers fill whole words, and the next
    // subframe follows at once, so its flush finds no word open.
    first_group = groups.size();
    beats = accepted_beats;
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, 0, symbol == 11 ? 1198 : 1200, PROFILE_RANDOM);
    end
    queue_gap(1200);
    for (int symbol = 0; symbol < 6; symbol++) begin
      queue_symbol(symbol, 1, 1200, PROFILE_RANDOM);
    end
    queue_subframe(2, PROFILE_RANDOM);
    check_cut_subframe(beats + 11 * 1200 + 1198, 1000, 1'b1);
    check_cut_subframe(beats + 12 * 1200 - 2 + 6 * 1200, 0, 1'b0);
    complete_stream();
    check_group(first_group, 11398);
    check_group(first_group + 1, 5400);
    check_groups(first_group + 2, 100, 1, 1);
    wait_errors(32'h1 << ERR_SHORT_SYMBOL);
    clear_errors(32'h1 << ERR_SHORT_SYMBOL);

    // at 6 RB: a subframe start right after symbol 5 with four subcarriers open (324), then a symbol 11
    // with subframe 12, dropped, which leaves two of 612 open through a gap
    disable_block();
    configure('{area_id: 72, n_rb: 6, non_mbsfn: 1});
    enable_block();
    first_group = groups.size();
    beats = accepted_beats;
    for (int symbol = 0; symbol < 6; symbol++) begin
      queue_symbol(symbol, 3, 72, PROFILE_RANDOM);
    end
    for (int symbol = 0; symbol < 11; symbol++) begin
      queue_symbol(symbol, 4, 72, PROFILE_RANDOM);
    end
    queue_symbol(11, 12, 72, PROFILE_RANDOM, -1, -100.0, 0, 11);
    queue_gap(800);
    queue_subframe(5, PROFILE_RANDOM);
    check_cut_subframe(beats + 6 * 72, 0, 1'b1);
    check_cut_subframe(beats + 18 * 72, 400, 1'b1);
    complete_stream();
    check_group(first_group, 324);
    check_group(first_group + 1, 612);
    check_groups(first_group + 2, 6, 1, 1);
    wait_errors(32'h1 << ERR_INDEX_RANGE);
    clear_errors(32'h1 << ERR_INDEX_RANGE);

    // N_RB of 7 over a stream of 6 RB symbols: every symbol is short and every subframe leaves two of its
    // 612 subcarriers open until the next starts. The stream goes on at one beat per cycle.
    disable_block();
    configure('{area_id: 73, n_rb: 7, non_mbsfn: 2});
    enable_block();
    first_group = groups.size();
    beats = accepted_beats;
    for (int subframe = 0; subframe < 12; subframe++) begin
      for (int symbol = 0; symbol < 12; symbol++) begin
        queue_symbol(symbol, subframe % 10, 72, PROFILE_RANDOM);
      end
    end
    queue_subframe(2, PROFILE_RANDOM);
    queue_subframe(3, PROFILE_RANDOM);
    wait_beats(beats + 1, 4000);
    start_edge = core_edge;
    start_beats = accepted_beats;
    wait_beats(beats + 12 * 12 * 72, 40000);
    rate = real'(accepted_beats - start_beats) / real'(core_edge - start_edge);
    note($sformatf("12 subframes of short symbols: %0.4f beats per cycle", rate));
    if (rate < 0.99) begin
      fail($sformatf("%0.4f beats per cycle over subframes of short symbols with the ring empty", rate));
    end
    complete_stream();
    check_groups(first_group, 6, 2, 12);
    check_groups(first_group + 12, 7, 2, 2);
    wait_errors(32'h1 << ERR_SHORT_SYMBOL);
    clear_errors(32'h1 << ERR_SHORT_SYMBOL);

    // the last data subcarrier of a 9 RB subframe alone in the datapath and in its word (1,026 = 205 * 5
    // + 1), then 2 us without input: its word is written all the same
    disable_block();
    configure('{area_id: 74, n_rb: 9, non_mbsfn: 1});
    enable_block();
    first_group = groups.size();
    beats = accepted_beats;
    for (int symbol = 0; symbol < 11; symbol++) begin
      queue_symbol(symbol, 6, 108, PROFILE_RANDOM);
    end
    queue_symbol(11, 6, 108, PROFILE_RANDOM, -1, -100.0, 40);
    wait_beats(beats + 12 * 108, 20000);
    waited = 0;
    while (!(next_map == model.words.size() && map_ptr == wr_seen) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 200) begin
      fail("the word closed by the subframe's last subcarrier was not written 200 cycles later");
    end
    note($sformatf("the last word of the subframe was written %0d cycles after its last subcarrier", waited));
    pointer = wr_seen;
    core_cycles(2212);
    if (wr_seen != pointer || !stream_idle()) begin
      fail("a word was written in 2 us without input after the subframe's last subcarrier");
    end
    queue_subframe(7, PROFILE_RANDOM);
    complete_stream();
    check_groups(first_group, 9, 1, 2);

    // enable falls in symbol 3 after the stream has stopped, with four subcarriers open (108 + 54 + 12 =
    // 174): the open word is written, and nothing after it
    first_group = groups.size();
    beats = accepted_beats;
    for (int symbol = 0; symbol < 3; symbol++) begin
      queue_symbol(symbol, 8, 108, PROFILE_RANDOM);
    end
    queue_symbol(3, 8, 12, PROFILE_RANDOM);
    wait_stream_idle(4000);
    core_cycles(300);
    if (next_map != model.words.size() || map_ptr != wr_seen) begin
      fail("the words closed before the stream stopped were not all written");
    end
    pointer = wr_seen;
    disable_block();
    waited = 0;
    while (!(next_map == model.words.size() && map_ptr == wr_seen) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (ring_distance(pointer, wr_seen) != 1) begin
      fail($sformatf("%0d words written after enable fell with a word open, expected 1", ring_distance(pointer, wr_seen)));
    end
    pointer = wr_seen;
    core_cycles(2212);
    if (wr_seen != pointer) begin
      fail("a word was written in 2 us after enable fell");
    end
    enable_block();
    queue_subframe(9, PROFILE_RANDOM);
    complete_stream();
    check_group(first_group, 174);
    check_groups(first_group + 1, 9, 1, 1);
  endtask

  // Every subframe starts with a symbol 0 of one beat, and symbol 1 follows at once. The stream then
  // pauses after the first one to four data subcarriers, so the input stage has run empty right after
  // the subframe start when the rest of the subframe comes.
  task automatic paused_start_cases();
    localparam int SUBFRAME_BEATS = 1 + 11 * 72;
    int first_group;
    int opened;
    int pause;
    longint beats;
    longint pause_beat;
    longint data_before;
    disable_block();
    configure('{area_id: 75, n_rb: 6, non_mbsfn: 1});
    enable_block();
    first_group = groups.size();
    beats = accepted_beats;
    data_before = model.data_subcarriers;
    for (int index = 0; index < 8; index++) begin
      queue_symbol(0, index, 1, PROFILE_RANDOM);
      for (int symbol = 1; symbol < 12; symbol++) begin
        queue_symbol(symbol, index, 72, PROFILE_RANDOM);
      end
      pauses.push_back('{beat: beats + index * SUBFRAME_BEATS + 1 + (index % 4 + 1), cycles: index < 4 ? 10 : 40});
    end
    queue_subframe(8, PROFILE_RANDOM);

    // each pause: the subframe's data so far, and rx_valid low throughout
    for (int index = 0; index < 8; index++) begin
      opened = index % 4 + 1;
      pause = index < 4 ? 10 : 40;
      pause_beat = beats + index * SUBFRAME_BEATS + 1 + opened;
      wait_beats(pause_beat, 4000);
      if (model.data_subcarriers - data_before != index * data_per_subframe(6, 1) + opened) begin
        fail($sformatf("bench: subframe %0d paused after %0d data subcarriers, expected %0d", index,
                       model.data_subcarriers - data_before - index * data_per_subframe(6, 1), opened));
      end
      for (int cycle = 0; cycle < pause; cycle++) begin
        if (rx_valid !== 1'b0 || accepted_beats != pause_beat) begin
          fail($sformatf("bench: rx_valid rose %0d cycles into the pause of subframe %0d, expected %0d",
                         cycle, index, pause));
          break;
        end
        @(negedge core_clk);
      end
    end
    complete_stream();
    if (pauses.size() != 0) begin
      fail($sformatf("bench: %0d pauses of the stream not taken", pauses.size()));
    end
    check_groups(first_group, 6, 1, 9);
  endtask

  initial begin
    string between_beats;
    bit    options_ok;
    options_ok = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // the power runs hold the data inputs between transfers, as the neighbours do
    if (test_name == "workload" || test_name == "partial" || test_name == "idle") begin
      between_beats = "hold";
    end else begin
      between_beats = "random";
    end
    void'($value$plusargs("between_beats=%s", between_beats));
    case (between_beats)
      "hold": hold_between = 1'b1;
      "random": hold_between = 1'b0;
      default: begin
        fail($sformatf("unknown +between_beats=%s, expected hold or random", between_beats));
        options_ok = 1'b0;
      end
    endcase
    if (options_ok) begin
      $display("FIGURE between_beats_hold %0d", hold_between);
    end
    rng = new(seed);
    aux_rng = new(seed + 1000);
    for (int index = 0; index < 8; index++) begin
      release_history[index] = 0;
    end
    for (int address = 0; address < RING_WORDS; address++) begin
      shadow_word[address] = '0;
      read_ok[address] = 1'b0;
    end
    note($sformatf("run %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns));
    if (!options_ok) begin
      $display("BENCH FAIL");
      $finish;
    end else case (test_name)
      "workload": test_workload();
      "partial": test_partial();
      "idle": test_idle();
      "rs_patterns": test_rs_patterns();
      "backpressure": test_backpressure();
      "bank_conflict": test_bank_conflict();
      "extremes": test_extremes();
      "isolated": test_isolated();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "errors": test_errors();
      "enable": test_enable();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // watchdog
  initial begin
    #200us;
    fail("watchdog: the run did not finish in 200 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
