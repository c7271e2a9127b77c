// Directed cases of tambour_pmd: INDEX_RANGE against discarded beats, and demapper known answers
`timescale 1ns/1ps

module tambour_pmd_cases_tb;
  import tambour_pmd_tb_pkg::*;
  import tambour_pmd_model_pkg::*;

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
  string       case_name = "";
  real         ring_period_ns = 10.0;
  real         core_period_ns = 0.9042;
  int unsigned seed = 1;
  localparam real SYNCHRONIZER_MARGIN_NS = 0.005;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int N_RB = 6;
  localparam int NON_MBSFN = 1;
  localparam int BEATS_PER_SYMBOL = 12 * N_RB;
  // 684 data subcarriers at 6 RB with one non-MBSFN symbol, five to a word
  localparam int WORDS_PER_SUBFRAME = 137;

  function automatic void read_options();
    void'($value$plusargs("case=%s", case_name));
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

  // The nominal periods are the longer ones, because the core clock's half period rounds down.
  function automatic real event_bound_ns();
    return 9.0 * ring_period_ns + 8.0 * core_period_ns + SYNCHRONIZER_MARGIN_NS;
  endfunction

  // failure reporting
  int    failures = 0;
  string first_failure = "";
  string summary = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
    end
    if (failures <= 20) begin
      $display("BENCH FAIL %s at %0.3f ns: %s", case_name, $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string llr_text(logic [23:0] llrs);
    string text;
    logic signed [3:0] llr;
    text = "";
    for (int b = 0; b < 6; b++) begin
      llr = llrs[4*b +: 4];
      text = {text, b == 0 ? "" : " ", $sformatf("%0d", int'(llr))};
    end
    return text;
  endfunction

  function automatic string word_differences(logic [127:0] expected, logic [127:0] seen);
    string text;
    text = "";
    for (int slot = 0; slot < 5; slot++) begin
      if (expected[24*slot +: 24] !== seen[24*slot +: 24]) begin
        text = {text, $sformatf(" slot %0d %h/%h", slot, expected[24*slot +: 24], seen[24*slot +: 24])};
      end
    end
    if (expected[127:120] !== seen[127:120]) begin
      text = {text, $sformatf(" tag %h/%h", expected[127:120], seen[127:120])};
    end
    return text;
  endfunction

  // reference model and the event counts it had at the last clear of ERRORS
  model_stream model;
  int          area_id = 0;
  int unsigned short_base = 0;
  int unsigned long_base = 0;
  int unsigned index_base = 0;

  function automatic logic [31:0] model_events();
    logic [31:0] bits;
    bits = '0;
    bits[ERR_SHORT_SYMBOL] = model.short_symbols != short_base;
    bits[ERR_LONG_SYMBOL] = model.long_symbols != long_base;
    bits[ERR_INDEX_RANGE] = model.index_errors != index_base;
    return bits;
  endfunction

  function automatic void model_events_cleared();
    short_base = model.short_symbols;
    long_base = model.long_symbols;
    index_base = model.index_errors;
  endfunction

  // core clock: the decoder and the sample stream
  longint core_edge = 0;

  typedef struct {
    int     address;
    longint return_edge;
  } read_t;

  read_t        reads_pending[$];
  int           release_drive = 0;
  int           read_next = 0;
  int           words_read = 0;
  real          last_word_ns = 0.0;
  logic [127:0] ring_words[$];

  typedef struct {
    bit          first;
    int          symbol;
    int          subframe;
    logic [15:0] noise_var;
    logic [47:0] y_re;
    logic [47:0] y_im;
    logic [47:0] h_re;
    logic [47:0] h_im;
  } beat_t;

  beat_t        beats[$];
  beat_t        shown;
  bit           showing = 1'b0;
  longint       beats_accepted = 0;
  real          last_accept_ns = 0.0;
  random_source data_rng;
  random_source filler_rng;

  // words that differ from the model, reported once for each step
  int          step_mismatches = 0;
  string       first_mismatch = "";
  bit          slot_zero_known = 1'b0;
  logic [23:0] slot_zero_value = '0;

  function automatic void mismatch(string message);
    step_mismatches++;
    if (step_mismatches == 1) begin
      first_mismatch = message;
    end
    if (step_mismatches <= 3) begin
      $display("mismatch %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Words come back in ring order, and the model has closed each of them by the time the block
  // writes it, so the n-th word read is the model's n-th word.
  function automatic void take_word(int address, logic [127:0] data);
    if (words_read == 0 && slot_zero_known) begin
      if (data[23:0] !== slot_zero_value) begin
        fail($sformatf("word 0 slot 0 reads %h (LLRs %s), the hand value is %h (LLRs %s)", data[23:0],
                       llr_text(data[23:0]), slot_zero_value, llr_text(slot_zero_value)));
      end
      if (data[127:120] !== {4'd0, 1'b1, 3'd5}) begin
        fail($sformatf("word 0 has the tag %h, not subframe 0, start, 5 subcarriers", data[127:120]));
      end
    end
    if (model == null || words_read >= model.words.size()) begin
      mismatch($sformatf("word %0d at address %0d reads %h, and the model has no such word", words_read, address, data));
    end else if (data !== model.words[words_read]) begin
      mismatch($sformatf("word %0d at address %0d, expected/seen:%s", words_read, address,
                         word_differences(model.words[words_read], data)));
    end
    ring_words.push_back(data);
    words_read++;
    last_word_ns = $realtime;
  endfunction

  // start-up answers, then one read per cycle of every word below dec_wr_ptr
  function automatic void decoder_step();
    read_t request;
    if (reads_pending.size() > 0 && reads_pending[0].return_edge == core_edge) begin
      request = reads_pending.pop_front();
      if (dec_rd_data_valid !== 1'b1) begin
        fail($sformatf("no dec_rd_data_valid five edges after the read of word %0d", request.address));
      end else begin
        take_word(request.address, dec_rd_data);
      end
      release_drive = (request.address + 1) % RING_WORDS;
    end else if (dec_rd_data_valid === 1'b1) begin
      fail("dec_rd_data_valid without a read five edges before");
    end

    dec_rd_valid <= 1'b0;
    if (dec_wr_ptr === 12'(POINTER_RESYNC)) begin
      if (reads_pending.size() > 0) begin
        fail("bench: a core reset came with reads in flight");
        reads_pending.delete();
      end
      release_drive = POINTER_RESYNC;
      read_next = 0;
    end else if (release_drive == POINTER_RESYNC) begin
      if (dec_wr_ptr === 12'd0) begin
        release_drive = 0;
      end
    end else if (!$isunknown(dec_wr_ptr) && int'(dec_wr_ptr) < RING_WORDS && read_next != int'(dec_wr_ptr)) begin
      dec_rd_valid <= 1'b1;
      dec_rd_addr <= 12'(read_next);
      request.address = read_next;
      request.return_edge = core_edge + 6;
      reads_pending.push_back(request);
      read_next = (read_next + 1) % RING_WORDS;
    end
    dec_release_ptr <= 12'(release_drive);
  endfunction

  // one beat at a time, held until it is accepted, and given to the model as it is
  function automatic void stream_step();
    if (showing && rx_valid === 1'b1 && rx_ready === 1'b1) begin
      model.beat(shown.first, shown.symbol, shown.subframe, shown.noise_var, shown.y_re, shown.y_im,
                 shown.h_re, shown.h_im);
      beats_accepted++;
      last_accept_ns = $realtime;
      showing = 1'b0;
    end
    if (!showing && beats.size() > 0) begin
      shown = beats.pop_front();
      showing = 1'b1;
    end
    rx_valid <= showing;
    if (showing) begin
      rx_first <= shown.first;
      rx_symbol <= 4'(shown.symbol);
      rx_subframe <= 4'(shown.subframe);
      rx_noise_var <= shown.noise_var;
      rx_y_re <= shown.y_re;
      rx_y_im <= shown.y_im;
      rx_h_re <= shown.h_re;
      rx_h_im <= shown.h_im;
    end
  endfunction

  always @(posedge core_clk) begin
    core_edge++;
    decoder_step();
    stream_step();
  end

  // stimulus
  function automatic beat_t random_beat(bit first, int symbol, int subframe, logic [15:0] noise_var);
    beat_t beat;
    beat.first = first;
    beat.symbol = symbol;
    beat.subframe = subframe;
    beat.noise_var = noise_var;
    beat.y_re = 48'({data_rng.next(), data_rng.next()});
    beat.y_im = 48'({data_rng.next(), data_rng.next()});
    beat.h_re = 48'({data_rng.next(), data_rng.next()});
    beat.h_im = 48'({data_rng.next(), data_rng.next()});
    return beat;
  endfunction

  function automatic void queue_symbol(int symbol, int subframe);
    logic [15:0] noise_var;
    noise_var = 16'(data_rng.range(1, 4000));
    for (int k = 0; k < BEATS_PER_SYMBOL; k++) begin
      beats.push_back(random_beat(k == 0, symbol, subframe, noise_var));
    end
  endfunction

  function automatic void queue_subframe(int subframe);
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, subframe);
    end
  endfunction

  // the first beat of the next subframe
  function automatic void queue_closing_beat(int subframe);
    beats.push_back(random_beat(1'b1, 0, subframe, 16'(data_rng.range(1, 4000))));
  endfunction

  // Register ring, one packet at a time. A packet is driven at a falling edge, enters the node at the
  // next rising edge and is read back two falling edges later. We drive and sample at falling edges
  // because in Verilator a task that resumes at a rising edge can act before the flops of that edge.
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] result, output bit done, output real sample_ns);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_done = 1'b0;
    ring_in_addr = address;
    ring_in_data = data;
    @(posedge ring_clk);
    sample_ns = $realtime;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    @(negedge ring_clk);
    result = ring_out_data;
    done = ring_out_done;
    if (ring_out_valid !== 1'b1 || ring_out_addr !== address || ring_out_write !== write) begin
      fail($sformatf("packet for %h came out as valid %b address %h write %b", address, ring_out_valid,
                     ring_out_addr, ring_out_write));
      done = 1'b0;
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data, output real sample_ns);
    bit done;
    ring_access(1'b0, address, filler_rng.next(), data, done, sample_ns);
    if (!done || $isunknown(data)) begin
      fail($sformatf("read of register %h: done %b, data %h", address, done, data));
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit done;
    real sample_ns;
    ring_access(1'b1, address, data, result, done, sample_ns);
    if (!done || result !== data) begin
      fail($sformatf("write of %h to register %h: done %b, data back %h", data, address, done, result));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    real sample_ns;
    ring_read(address, data, sample_ns);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    real sample_ns;
    for (int tries = 0; tries < 40; tries++) begin
      ring_read(ADDR_STATUS, data, sample_ns);
      if ((data & mask) === (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, data, expected, mask));
  endtask

  // CORE_RESET lands with the first word after a core reset, by R + max(64 Tc, 5 Tr) + 4 Tr, and only
  // a clear after that lasts, so we poll for it first. No other bit may be set by then.
  task automatic clear_core_reset(input string what);
    logic [31:0] data;
    real sample_ns;
    for (int tries = 0; tries < 40; tries++) begin
      ring_read(ADDR_ERRORS, data, sample_ns);
      if (data[ERR_CORE_RESET] === 1'b1) begin
        break;
      end
    end
    if (data !== 32'h1 << ERR_CORE_RESET) begin
      fail($sformatf("%s: ERRORS reads %h, expected CORE_RESET alone (%h)", what, data, 32'h1 << ERR_CORE_RESET));
    end
    ring_write(ADDR_ERRORS, 32'h7F);
    expect_register(ADDR_ERRORS, 32'h0, $sformatf("%s, after the clear", what));
    model_events_cleared();
  endtask

  // sequencer helpers

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  task automatic wait_stream_taken();
    int waited;
    waited = 0;
    while (showing || beats.size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("the stream stopped with %0d beats left (rx_ready %b)", beats.size() + showing, rx_ready));
        return;
      end
    end
  endtask

  task automatic wait_words_read(input int count);
    int waited;
    waited = 0;
    while (words_read < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%0d words read back, %0d expected (dec_wr_ptr %0d)", words_read, count, dec_wr_ptr));
        return;
      end
    end
  endtask

  task automatic power_on(input int area);
    config_t stream_config;
    area_id = area;
    stream_config = '{area_id: area, n_rb: N_RB, non_mbsfn: NON_MBSFN};
    model = new(N_RB, NON_MBSFN, area);

    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    ring_write(ADDR_CONFIG, config_word(stream_config));
    clear_core_reset("power-on");
    ring_write(ADDR_CONTROL, 32'd1);
    note($sformatf("enabled with N_RB %0d, NON_MBSFN_SYMBOLS %0d, MBSFN_AREA_ID %0d", N_RB, NON_MBSFN, area));
  endtask

  // enable falls and rises again with the stream stopped
  task automatic toggle_enable();
    ring_write(ADDR_CONTROL, 32'd0);
    wait_status(32'h0004_0000, 32'h0007_0000, "enable fall");
    model.stop();
    model.restart(N_RB, NON_MBSFN, area_id);
    ring_write(ADDR_CONTROL, 32'd1);
    note("enable fell and rose again");
  endtask

  task automatic core_reset(input int low_edges);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    model.restart(N_RB, NON_MBSFN, area_id);
    repeat (low_edges) @(negedge core_clk);
    core_rst_n = 1'b1;
    note($sformatf("core reset of %0d edges with ENABLE at 1", low_edges));
    clear_core_reset("core reset");
  endtask

  // Once every beat is taken and every word is back, an event has had its time to reach ERRORS
  // after 9 Tr + 8 Tc. The input stage takes a beat from its buffer a cycle or two after accepting
  // it, so we count from four core cycles after the last beat.
  task automatic finish_step(input string step, input logic [31:0] expected_errors, input int new_words);
    int words_expected;
    real cause_ns;
    real sample_ns;
    logic [31:0] errors;
    words_expected = words_read + new_words;
    wait_stream_taken();
    if (model.words.size() != words_expected) begin
      fail($sformatf("%s: the model gives %0d words, %0d expected", step, model.words.size(), words_expected));
    end
    wait_words_read(model.words.size());

    cause_ns = last_accept_ns + 4.0 * core_period_ns;
    if (last_word_ns > cause_ns) begin
      cause_ns = last_word_ns;
    end
    wait_until(cause_ns + event_bound_ns());
    ring_read(ADDR_ERRORS, errors, sample_ns);
    if (sample_ns < cause_ns + event_bound_ns()) begin
      fail($sformatf("bench: ERRORS sampled at %0.3f ns, before %0.3f ns", sample_ns, cause_ns + event_bound_ns()));
    end
    if (errors !== expected_errors) begin
      fail($sformatf("%s: ERRORS reads %h at %0.3f ns, %0.1f ns after the last beat was taken, expected %h",
                     step, errors, sample_ns, sample_ns - last_accept_ns, expected_errors));
    end
    if (model_events() !== expected_errors) begin
      fail($sformatf("%s: the model's events give ERRORS %h, expected %h", step, model_events(), expected_errors));
    end
    if (words_read != words_expected) begin
      fail($sformatf("%s: %0d words read back, %0d expected", step, words_read, words_expected));
    end
    if (step_mismatches > 0) begin
      fail($sformatf("%s: %0d of %0d words differ from the model, the first: %s", step, step_mismatches, new_words,
                     first_mismatch));
      step_mismatches = 0;
    end
    note($sformatf("%s: %0d words, ERRORS %h read at %0.3f ns, %0.1f ns after the last beat was taken", step,
                   new_words, errors, sample_ns, sample_ns - last_accept_ns));
    summary = {summary, summary == "" ? "" : "; ", $sformatf("%s, ERRORS %h", step, errors)};

    // every bit that was read is cleared, so that each step is judged on its own
    if (errors != 0 && !$isunknown(errors)) begin
      ring_write(ADDR_ERRORS, errors & 32'h7F);
      expect_register(ADDR_ERRORS, 32'h0, $sformatf("%s, after the clear", step));
    end
    model_events_cleared();
  endtask

  // a bad symbol while discarding, then a clean subframe and the first beat of the next
  task automatic discard_step(input string step, input int bad_symbol, input int bad_subframe, input int subframe);
    queue_symbol(bad_symbol, bad_subframe);
    queue_subframe(subframe);
    queue_closing_beat((subframe + 1) % 10);
    finish_step(step, 32'h0, WORDS_PER_SUBFRAME);
  endtask

  // a bad symbol inside a running subframe, after one of its symbols
  task automatic running_step(input string step, input int bad_symbol, input int bad_subframe, input int subframe,
                              input int after);
    for (int symbol = 0; symbol < 12; symbol++) begin
      queue_symbol(symbol, subframe);
      if (symbol == after) begin
        queue_symbol(bad_symbol, bad_subframe);
      end
    end
    finish_step(step, 32'h1 << ERR_INDEX_RANGE, WORDS_PER_SUBFRAME);
  endtask

  // cases

  task automatic case_index_range_discard();
    power_on(37);
    discard_step("rx_symbol 12 after the resets", 12, 2, 3);
    toggle_enable();
    discard_step("rx_symbol 0 with rx_subframe 12 after enable rose", 0, 12, 5);
    toggle_enable();
    discard_step("rx_symbol 5 with rx_subframe 15 after enable rose", 5, 15, 7);
  endtask

  task automatic case_index_range_after_core_reset();
    power_on(37);
    queue_subframe(3);
    queue_closing_beat(4);
    finish_step("subframe 3 before the reset", 32'h0, WORDS_PER_SUBFRAME);
    core_reset(20);
    discard_step("rx_symbol 12 after a core reset", 12, 2, 5);
    core_reset(16);
    discard_step("rx_symbol 0 with rx_subframe 12 after a core reset", 0, 12, 7);
  endtask

  task automatic case_index_range_running();
    power_on(37);
    running_step("rx_symbol 12 inside subframe 3", 12, 3, 3, 5);
    running_step("rx_symbol 0 with rx_subframe 12 inside subframe 4", 0, 12, 4, 0);
    running_step("rx_symbol 5 with rx_subframe 15 inside subframe 5", 5, 15, 5, 11);
  endtask

  // One point on antenna 0 with h = 1024 + 0j, in data subcarrier 0 of subframe 0, where c_init = 0
  // and c(0) to c(5) are 0, so word 0 slot 0 holds the demapper's LLRs as they are.
  task automatic case_demapper(input int y_i, input int y_q, input logic [15:0] noise_var,
                               input logic [23:0] hand_value);
    beat_t beat;
    logic [23:0] model_value;
    slot_zero_known = 1'b1;
    slot_zero_value = hand_value;
    power_on(0);
    queue_symbol(0, 0);
    for (int k = 0; k < BEATS_PER_SYMBOL; k++) begin
      beat = random_beat(k == 0, 1, 0, noise_var);
      if (k == 0) begin
        beat.y_re = {36'd0, 12'(y_i)};
        beat.y_im = {36'd0, 12'(y_q)};
        beat.h_re = {36'd0, 12'd1024};
        beat.h_im = '0;
      end
      beats.push_back(beat);
    end
    for (int symbol = 2; symbol < 12; symbol++) begin
      queue_symbol(symbol, 0);
    end
    queue_closing_beat(1);
    finish_step("subframe 0 with the point in data subcarrier 0", 32'h0, WORDS_PER_SUBFRAME);

    model_value = model_llrs({36'd0, 12'(y_i)}, {36'd0, 12'(y_q)}, {36'd0, 12'd1024}, '0, noise_var);
    if (model_value !== hand_value) begin
      fail($sformatf("the model's LLRs of the point are %h (%s), the hand value %h (%s)", model_value,
                     llr_text(model_value), hand_value, llr_text(hand_value)));
    end
    if (ring_words.size() == 0) begin
      fail("no word was read back");
      return;
    end
    summary = {summary, $sformatf(", word 0 slot 0 %h (LLRs %s), the model's %h", ring_words[0][23:0],
                                  llr_text(ring_words[0][23:0]), model.words[0][23:0])};
  endtask

  // large-amplitude points
  typedef struct packed {
    int gain;
    int y_i;
    int y_q;
  } point_t;

  // With h = gain + 0j and the same y on all four antennas, and noise_var 1, both axes reach 2^16
  // or more before saturation. Most of them pass 2^16 by less than 4*T2, so that an amplitude cut
  // to its low 16 bits would fall among the thresholds and give other LLRs.
  localparam int POINTS = 12;
  localparam point_t LARGE_POINTS[POINTS] = '{
    '{24, 1707, -1724}, '{24, -1716, 1733}, '{24, 2047, -1711}, '{24, -1721, -2048},
    '{16, 1280, 1293},  '{16, -1288, -1298}, '{16, -1283, 2047}, '{20, 1485, -1499},
    '{20, -1494, 1505}, '{28, 1939, 1957},  '{28, -1950, -1969}, '{28, 1945, -1939}
  };

  function automatic beat_t point_beat(bit first, int symbol, point_t point);
    beat_t beat;
    beat.first = first;
    beat.symbol = symbol;
    beat.subframe = 0;
    beat.noise_var = 16'd1;
    beat.y_re = {4{12'(point.y_i)}};
    beat.y_im = {4{12'(point.y_q)}};
    beat.h_re = {4{12'(point.gain)}};
    beat.h_im = '0;
    return beat;
  endfunction

  // saturated answer: b0 and b1 at 7 by the sign of the axis, the other four at -7
  function automatic logic [23:0] saturated_llrs(point_t point);
    return {16'h9999, point.y_q < 0 ? 4'h9 : 4'h7, point.y_i < 0 ? 4'h9 : 4'h7};
  endfunction

  // Every point of the subframe from symbol 1 on, in turn, so that data subcarrier 0 (slot 0 of
  // word 0, where c(0) to c(5) are 0) holds point 0.
  task automatic case_demapper_large_amplitude();
    beat_t beat;
    longint z_re;
    longint z_im;
    longint power;
    int unsigned r_mant;
    int unsigned r_exp;
    longint amplitude;
    longint smallest;
    longint largest;
    logic [23:0] model_value;
    int index;

    // stimulus checks
    smallest = longint'(1) << 40;
    largest = 0;
    for (int n = 0; n < POINTS; n++) begin
      beat = point_beat(1'b0, 1, LARGE_POINTS[n]);
      model_combine(beat.y_re, beat.y_im, beat.h_re, beat.h_im, z_re, z_im, power);
      model_recip(64'(power) + 64'd256, r_mant, r_exp);
      for (int axis = 0; axis < 2; axis++) begin
        amplitude = model_rha((axis == 0 ? z_re : z_im) * longint'(r_mant), int'(r_exp) + 2);
        amplitude = amplitude < 0 ? -amplitude : amplitude;
        if (amplitude < 65536) begin
          fail($sformatf("point %0d: |%s| is %0d before saturation, below 65536", n, axis == 0 ? "XI" : "XQ",
                         amplitude));
        end
        smallest = amplitude < smallest ? amplitude : smallest;
        largest = amplitude > largest ? amplitude : largest;
      end
      model_value = model_llrs(beat.y_re, beat.y_im, beat.h_re, beat.h_im, beat.noise_var);
      if (model_value !== saturated_llrs(LARGE_POINTS[n])) begin
        fail($sformatf("point %0d: the model's LLRs are %h (%s), the saturated answer %h (%s)", n, model_value,
                       llr_text(model_value), saturated_llrs(LARGE_POINTS[n]),
                       llr_text(saturated_llrs(LARGE_POINTS[n]))));
      end
    end

    slot_zero_known = 1'b1;
    slot_zero_value = saturated_llrs(LARGE_POINTS[0]);
    power_on(0);
    queue_symbol(0, 0);
    index = 0;
    for (int symbol = 1; symbol < 12; symbol++) begin
      for (int k = 0; k < BEATS_PER_SYMBOL; k++) begin
        beats.push_back(point_beat(k == 0, symbol, LARGE_POINTS[index % POINTS]));
        index++;
      end
    end
    queue_closing_beat(1);
    finish_step("subframe 0 with the large points", 32'h0, WORDS_PER_SUBFRAME);

    if (ring_words.size() == 0) begin
      fail("no word was read back");
      return;
    end
    summary = {summary, $sformatf(", %0d points on %0d data subcarriers, |XI| and |XQ| %0d to %0d before saturation",
                                  POINTS, model.data_subcarriers, smallest, largest),
               $sformatf(", word 0 slot 0 %h (LLRs %s), the model's %h", ring_words[0][23:0],
                         llr_text(ring_words[0][23:0]), model.words[0][23:0])};
  endtask

  task automatic conclude();
    if (step_mismatches > 0) begin
      fail($sformatf("%0d words differ from the model after the last step, the first: %s", step_mismatches,
                     first_mismatch));
    end
    // Sign-off reads the last line, which must be BENCH PASS alone.
    if (failures == 0) begin
      $display("CASE PASS %s: %s", case_name, summary);
      $display("BENCH PASS");
    end else begin
      $display("CASE FAIL %s: %0d failures, the first: %s", case_name, failures, first_failure);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // sequence
  initial begin
    read_options();
    data_rng = new(seed);
    filler_rng = new(seed + 1000);
    note($sformatf("case %s, ring period %0.3f ns, core period %0.4f ns, seed %0d", case_name, ring_period_ns,
                   core_period_ns, seed));
    case (case_name)
      "index_range_discard": case_index_range_discard();
      "index_range_after_core_reset": case_index_range_after_core_reset();
      "index_range_running": case_index_range_running();
      // I = +7, Q = +1 at a gain of 1024, SINR 6
      "demapper_outer_point": case_demapper(1106, 158, 16'd683, 24'hFF2E17);
      // I = +1, Q = +1 at a gain of 1024, SINR 20
      "demapper_inner_sinr20": case_demapper(158, 158, 16'd205, 24'hEE7722);
      // |XI| and |XQ| of 65,540 to 104,813 before saturation, at SINR 4 to 12.25
      "demapper_large_amplitude": case_demapper_large_amplitude();
      default: fail($sformatf("no case named '%s' (+case=NAME)", case_name));
    endcase
    conclude();
  end

  // watchdog
  initial begin
    read_options();
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish in time");
    conclude();
  end

endmodule
