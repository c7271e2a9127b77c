// Subframe sequencer of the input stage.
// It classifies the beat at the head of the skid buffer by its symbol and its
// position in the symbol, drops non-MBSFN symbols and reference signals, and
// issues data subcarriers with their subframe and noise tags. A data
// subcarrier that opens a packer word waits at the head until the soft buffer
// has space. When enable falls, the accepted beats drain and a flush token
// follows, and after a reset or a flush beats are discarded until a subframe
// starts.
module tambour_sequencer
  import tambour_pmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // configuration and soft buffer state
  input  logic        cfg_enable,
  input  logic [6:0]  cfg_n_rb,
  input  logic [1:0]  cfg_non_mbsfn,
  input  logic        pointers_ready,
  input  logic        space_ok,
  output logic        word_open,

  // skid buffer head
  output logic        allow,
  input  logic        head_valid,
  input  logic        head_first,
  input  logic [3:0]  head_symbol,
  input  logic [3:0]  head_subframe,
  input  logic [15:0] head_noise_var,
  output logic        pop,

  // issued beat
  output logic        out_valid,
  output logic        out_noise_new,
  output logic [15:0] out_noise_var,
  output logic        out_sf_start,
  output logic        out_sf_last,
  output logic        out_flush,
  output logic [3:0]  subframe,

  // status and events
  output logic        active,
  output logic        event_short_symbol,
  output logic        event_long_symbol,
  output logic        event_index_range
);

  localparam logic [3:0] LAST_SYMBOL = 4'd11;
  localparam logic [3:0] LAST_SUBFRAME = 4'd9;
  localparam logic [3:0] LAST_SUBCARRIER_IN_BLOCK = 4'd11;

  // control state on the free clock
  logic enable_seen;
  logic flush_pending;
  logic running;
  logic counting;

  // symbol state, loaded on first beats
  logic symbol_data;
  logic symbol_rs_even;
  logic symbol_rs_odd;
  logic symbol_last;

  // position and word state, advanced on each pop
  logic [3:0] subcarrier;
  logic [6:0] block;
  logic       position_last;
  logic       symbol_full;
  logic [2:0] slot;
  logic       start_pending;
  logic       noise_pending;

  logic head_clk;
  logic first_clk;

  logic enable_fall;
  logic flush_now;
  logic index_ok;
  logic subframe_begin;
  logic in_region;
  logic first_rs_even;
  logic first_symbol_data;
  logic later_data;
  logic data;
  logic last;
  logic word_needed;
  logic issue;
  logic block_last;
  logic close_word;

  // acceptance
  assign enable_fall = enable_seen & !cfg_enable;
  assign allow = cfg_enable & pointers_ready & !flush_pending;
  assign active = allow;
  assign flush_now = flush_pending & !head_valid;

  // first beat checks
  assign index_ok = (head_symbol <= LAST_SYMBOL) & (head_subframe <= LAST_SUBFRAME);
  assign subframe_begin = head_first & (head_symbol == 4'd0) & (head_subframe <= LAST_SUBFRAME);
  assign in_region = (head_symbol >= {2'b00, cfg_non_mbsfn}) & (head_symbol <= LAST_SYMBOL);
  assign first_rs_even = (head_symbol == 4'd2) | (head_symbol == 4'd10);
  assign first_symbol_data = running & index_ok & in_region;

  // beat classification
  assign later_data = counting & !symbol_full & symbol_data & !(symbol_rs_even & !subcarrier[0]) & !(symbol_rs_odd & subcarrier[0]);
  assign data = head_first ? (first_symbol_data & !first_rs_even) : later_data;
  assign last = !head_first & later_data & symbol_last & position_last;
  assign block_last = block == (cfg_n_rb - 7'd1);

  // the first subcarrier of a word waits for space
  assign word_needed = data & (slot == 3'd0);
  assign pop = head_valid & !(word_needed & !space_ok);
  assign issue = pop & data;
  assign word_open = pop & word_needed;

  // A subframe start closes the previous subframe's open word at once rather
  // than when the new subframe's first data subcarrier comes, which may be
  // a whole non-MBSFN symbol later.
  assign close_word = pop & subframe_begin & running & (slot != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_seen <= 1'b0;
      flush_pending <= 1'b0;
      running <= 1'b0;
      counting <= 1'b0;
    end else begin
      enable_seen <= cfg_enable;

      if (flush_now) begin
        flush_pending <= 1'b0;
      end else if (enable_fall) begin
        flush_pending <= 1'b1;
      end

      if (flush_now) begin
        running <= 1'b0;
      end else if (pop & subframe_begin) begin
        running <= 1'b1;
      end

      if (flush_now) begin
        counting <= 1'b0;
      end else if (pop & head_first) begin
        counting <= running | subframe_begin;
      end
    end
  end

  // symbol registers
  tambour_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (head_valid & head_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    symbol_data <= index_ok & in_region;
    symbol_rs_even <= first_rs_even;
    symbol_rs_odd <= head_symbol == 4'd6;
    symbol_last <= head_symbol == LAST_SYMBOL;
    out_noise_var <= head_noise_var;
    if (subframe_begin) begin
      subframe <= head_subframe;
    end
  end

  // position in the symbol and in the packer word
  tambour_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop) begin
      if (head_first) begin
        subcarrier <= 4'd1;
        block <= 7'd0;
        position_last <= 1'b0;
        symbol_full <= 1'b0;
      end else begin
        if (subcarrier == LAST_SUBCARRIER_IN_BLOCK) begin
          subcarrier <= 4'd0;
          block <= block + 7'd1;
        end else begin
          subcarrier <= subcarrier + 4'd1;
        end
        position_last <= !symbol_full & (subcarrier == LAST_SUBCARRIER_IN_BLOCK - 4'd1) & block_last;
        symbol_full <= symbol_full | position_last;
      end

      if (subframe_begin) begin
        slot <= 3'd0;
      end else if (issue) begin
        slot <= (last | (slot == 3'(SUBCARRIERS_PER_WORD - 1))) ? 3'd0 : slot + 3'd1;
      end

      if (subframe_begin) begin
        start_pending <= 1'b1;
      end else if (issue) begin
        start_pending <= 1'b0;
      end

      if (head_first) begin
        noise_pending <= first_symbol_data & !data;
      end else if (issue) begin
        noise_pending <= 1'b0;
      end
    end
  end

  // issued beat flags and events
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_noise_new <= 1'b0;
      out_sf_start <= 1'b0;
      out_sf_last <= 1'b0;
      out_flush <= 1'b0;
      event_short_symbol <= 1'b0;
      event_long_symbol <= 1'b0;
      event_index_range <= 1'b0;
    end else begin
      out_valid <= issue;
      out_noise_new <= issue & (head_first | noise_pending);
      out_sf_start <= issue & start_pending;
      out_sf_last <= issue & last;
      out_flush <= flush_now | close_word;
      event_short_symbol <= pop & head_first & counting & !symbol_full;
      event_long_symbol <= pop & !head_first & counting & symbol_full;
      event_index_range <= pop & head_first & running & !index_ok;
    end
  end

endmodule
