// Input stage: skid buffer at the west edge and the subframe sequencer
module tambour_input
  import tambour_pmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // sample stream
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic        rx_first,
  input  logic [3:0]  rx_symbol,
  input  logic [3:0]  rx_subframe,
  input  logic [47:0] rx_y_re,
  input  logic [47:0] rx_y_im,
  input  logic [47:0] rx_h_re,
  input  logic [47:0] rx_h_im,
  input  logic [15:0] rx_noise_var,

  // configuration and soft buffer
  input  logic        cfg_enable,
  input  logic [6:0]  cfg_n_rb,
  input  logic [1:0]  cfg_non_mbsfn,
  input  logic        pointers_ready,
  input  logic        space_ok,
  output logic        word_open,

  // to the combiner
  output logic        out_valid,
  output logic [47:0] out_y_re,
  output logic [47:0] out_y_im,
  output logic [47:0] out_h_re,
  output logic [47:0] out_h_im,
  output logic        out_noise_new,
  output logic [15:0] out_noise_var,
  output logic        out_sf_start,
  output logic        out_sf_last,
  output logic        out_flush,
  output logic [3:0]  out_subframe,

  // to the descrambler

  // status and events
  output logic        active,
  output logic        event_short_symbol,
  output logic        event_long_symbol,
  output logic        event_index_range
);

  localparam int SAMPLE_FIELD_BITS = 4 * ANTENNAS * SAMPLE_BITS;
  localparam int BEAT_BITS = 1 + 4 + 4 + 16 + SAMPLE_FIELD_BITS;

  logic                         allow;
  logic                         pop;
  logic                         head_valid;
  logic [BEAT_BITS-1:0]         head_beat;
  logic                         head_first;
  logic [3:0]                   head_symbol;
  logic [3:0]                   head_subframe;
  logic [15:0]                  head_noise_var;
  logic [SAMPLE_FIELD_BITS-1:0] head_samples;
  logic                         sample_clk;
  logic [3:0]                   subframe;

  tambour_skid_buffer #(
    .WIDTH (BEAT_BITS)
  ) u_skid (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .allow      (allow),
    .in_valid   (rx_valid),
    .in_ready   (rx_ready),
    .in_beat    ({rx_first, rx_symbol, rx_subframe, rx_noise_var, rx_y_re, rx_y_im, rx_h_re, rx_h_im}),
    .head_valid (head_valid),
    .head_beat  (head_beat),
    .pop        (pop)
  );

  assign {head_first, head_symbol, head_subframe, head_noise_var, head_samples} = head_beat;

  tambour_sequencer u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .cfg_n_rb           (cfg_n_rb),
    .cfg_non_mbsfn      (cfg_non_mbsfn),
    .pointers_ready     (pointers_ready),
    .space_ok           (space_ok),
    .word_open          (word_open),
    .allow              (allow),
    .head_valid         (head_valid),
    .head_first         (head_first),
    .head_symbol        (head_symbol),
    .head_subframe      (head_subframe),
    .head_noise_var     (head_noise_var),
    .pop                (pop),
    .out_valid          (out_valid),
    .out_noise_new      (out_noise_new),
    .out_noise_var      (out_noise_var),
    .out_sf_start       (out_sf_start),
    .out_sf_last        (out_sf_last),
    .out_flush          (out_flush),
    .subframe           (subframe),
    .active             (active),
    .event_short_symbol (event_short_symbol),
    .event_long_symbol  (event_long_symbol),
    .event_index_range  (event_index_range)
  );

  assign out_subframe = subframe;

  // samples follow the head, and out_valid marks the issued ones
  tambour_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    {out_y_re, out_y_im, out_h_re, out_h_im} <= head_samples;
  end

endmodule
