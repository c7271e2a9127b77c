// TAMBOUR-PMD: PMCH demodulator and soft-bit buffer
module tambour_pmd
  import tambour_pmd_pkg::*;
(
  // clocks and resets
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,

  // sample stream, west edge
  input  logic          rx_valid,
  output logic          rx_ready,
  input  logic          rx_first,
  input  logic [3:0]    rx_symbol,
  input  logic [3:0]    rx_subframe,
  input  logic [47:0]   rx_y_re,
  input  logic [47:0]   rx_y_im,
  input  logic [47:0]   rx_h_re,
  input  logic [47:0]   rx_h_im,
  input  logic [15:0]   rx_noise_var,

  // decoder port, east edge
  input  logic          dec_rd_valid,
  input  logic [11:0]   dec_rd_addr,
  output logic [127:0]  dec_rd_data,
  output logic          dec_rd_data_valid,
  output logic [11:0]   dec_wr_ptr,
  input  logic [11:0]   dec_release_ptr,

  // register ring, north edge
  input  logic          ring_in_valid,
  input  logic          ring_in_write,
  input  logic          ring_in_done,
  input  logic [15:0]   ring_in_addr,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_write,
  output logic          ring_out_done,
  output logic [15:0]   ring_out_addr,
  output logic [31:0]   ring_out_data,

  // scan, north edge
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;

  tambour_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst)
  );

  tambour_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst         (ring_rst)
  );

  // configuration and status between the units and the register ring
  logic                  cfg_enable;
  logic [7:0]            cfg_area_id;
  logic [6:0]            cfg_n_rb;
  logic [1:0]            cfg_non_mbsfn;
  logic                  input_active;
  logic                  pointers_ready;
  logic [ADDR_BITS-1:0]  status_wr_ptr;
  logic [EVENT_BITS-1:0] core_events;
  logic                  event_short_symbol;
  logic                  event_long_symbol;
  logic                  event_index_range;
  logic                  event_read_range;
  logic                  event_release_range;

  // input stage to combiner
  logic        in_valid;
  logic [47:0] in_y_re;
  logic [47:0] in_y_im;
  logic [47:0] in_h_re;
  logic [47:0] in_h_im;
  logic        in_noise_new;
  logic [15:0] in_noise_var;
  logic        in_sf_start;
  logic        in_sf_last;
  logic        in_flush;
  logic [3:0]  in_subframe;
  logic        word_open;
  logic        space_ok;

  // combiner to demapper
  logic        comb_valid;
  logic [26:0] comb_z_re;
  logic [26:0] comb_z_im;
  logic [25:0] comb_p;
  logic        comb_d_zero;
  logic [11:0] comb_r_mant;
  logic [4:0]  comb_r_exp;
  logic [11:0] comb_d_mant;
  logic        comb_noise_zero;
  logic [11:0] comb_q_gain;
  logic [3:0]  comb_q_exp;
  logic        comb_sf_start;
  logic        comb_sf_last;
  logic        comb_flush;
  logic [3:0]  comb_subframe;

  // demapper to descrambler
  logic        dem_valid;
  logic [23:0] dem_llr;
  logic        dem_sf_start;
  logic        dem_sf_last;
  logic        dem_flush;
  logic [3:0]  dem_subframe;

  // descrambler to soft buffer
  logic        dsc_valid;
  logic [23:0] dsc_llr;
  logic        dsc_sf_start;
  logic        dsc_sf_last;
  logic        dsc_flush;
  logic [3:0]  dsc_subframe;

  tambour_input u_input (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_first       (rx_first),
    .rx_symbol      (rx_symbol),
    .rx_subframe    (rx_subframe),
    .rx_y_re        (rx_y_re),
    .rx_y_im        (rx_y_im),
    .rx_h_re        (rx_h_re),
    .rx_h_im        (rx_h_im),
    .rx_noise_var   (rx_noise_var),
    .cfg_enable     (cfg_enable),
    .cfg_n_rb       (cfg_n_rb),
    .cfg_non_mbsfn  (cfg_non_mbsfn),
    .pointers_ready (pointers_ready),
    .space_ok       (space_ok),
    .word_open      (word_open),
    .out_valid      (in_valid),
    .out_y_re       (in_y_re),
    .out_y_im       (in_y_im),
    .out_h_re       (in_h_re),
    .out_h_im       (in_h_im),
    .out_noise_new  (in_noise_new),
    .out_noise_var  (in_noise_var),
    .out_sf_start   (in_sf_start),
    .out_sf_last    (in_sf_last),
    .out_flush      (in_flush),
    .out_subframe   (in_subframe),
    .active         (input_active),
    .event_short_symbol (event_short_symbol),
    .event_long_symbol  (event_long_symbol),
    .event_index_range  (event_index_range)
  );

  tambour_combiner u_combiner (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_y_re        (in_y_re),
    .in_y_im        (in_y_im),
    .in_h_re        (in_h_re),
    .in_h_im        (in_h_im),
    .in_noise_new   (in_noise_new),
    .in_noise_var   (in_noise_var),
    .in_sf_start    (in_sf_start),
    .in_sf_last     (in_sf_last),
    .in_flush       (in_flush),
    .in_subframe    (in_subframe),
    .out_valid      (comb_valid),
    .out_z_re       (comb_z_re),
    .out_z_im       (comb_z_im),
    .out_p          (comb_p),
    .out_d_zero     (comb_d_zero),
    .out_r_mant     (comb_r_mant),
    .out_r_exp      (comb_r_exp),
    .out_d_mant     (comb_d_mant),
    .out_noise_zero (comb_noise_zero),
    .out_q_gain     (comb_q_gain),
    .out_q_exp      (comb_q_exp),
    .out_sf_start   (comb_sf_start),
    .out_sf_last    (comb_sf_last),
    .out_flush      (comb_flush),
    .out_subframe   (comb_subframe)
  );

  tambour_demapper u_demapper (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .in_valid       (comb_valid),
    .in_z_re        (comb_z_re),
    .in_z_im        (comb_z_im),
    .in_p           (comb_p),
    .in_d_zero      (comb_d_zero),
    .in_r_mant      (comb_r_mant),
    .in_r_exp       (comb_r_exp),
    .in_d_mant      (comb_d_mant),
    .in_noise_zero  (comb_noise_zero),
    .in_q_gain      (comb_q_gain),
    .in_q_exp       (comb_q_exp),
    .in_sf_start    (comb_sf_start),
    .in_sf_last     (comb_sf_last),
    .in_flush       (comb_flush),
    .in_subframe    (comb_subframe),
    .out_valid      (dem_valid),
    .out_llr        (dem_llr),
    .out_sf_start   (dem_sf_start),
    .out_sf_last    (dem_sf_last),
    .out_flush      (dem_flush),
    .out_subframe   (dem_subframe)
  );

  tambour_descrambler u_descrambler (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .cfg_area_id    (cfg_area_id),
    .in_valid       (dem_valid),
    .in_llr         (dem_llr),
    .in_sf_start    (dem_sf_start),
    .in_sf_last     (dem_sf_last),
    .in_flush       (dem_flush),
    .in_subframe    (dem_subframe),
    .out_valid      (dsc_valid),
    .out_llr        (dsc_llr),
    .out_sf_start   (dsc_sf_start),
    .out_sf_last    (dsc_sf_last),
    .out_flush      (dsc_flush),
    .out_subframe   (dsc_subframe)
  );

  tambour_softbuf u_softbuf (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .in_valid          (dsc_valid),
    .in_llr            (dsc_llr),
    .in_sf_start       (dsc_sf_start),
    .in_sf_last        (dsc_sf_last),
    .in_flush          (dsc_flush),
    .in_subframe       (dsc_subframe),
    .word_open         (word_open),
    .space_ok          (space_ok),
    .pointers_ready    (pointers_ready),
    .dec_rd_valid      (dec_rd_valid),
    .dec_rd_addr       (dec_rd_addr),
    .dec_rd_data       (dec_rd_data),
    .dec_rd_data_valid (dec_rd_data_valid),
    .dec_wr_ptr        (dec_wr_ptr),
    .dec_release_ptr   (dec_release_ptr),
    .status_wr_ptr     (status_wr_ptr),
    .event_read_range    (event_read_range),
    .event_release_range (event_release_range)
  );

  // events reported to the register ring
  always_comb begin
    core_events = '0;
    core_events[EV_READ_RANGE] = event_read_range;
    core_events[EV_SHORT_SYMBOL] = event_short_symbol;
    core_events[EV_LONG_SYMBOL] = event_long_symbol;
    core_events[EV_INDEX_RANGE] = event_index_range;
    core_events[EV_RELEASE_RANGE] = event_release_range;
  end

  tambour_regring u_regring (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_done    (ring_in_done),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_done   (ring_out_done),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .cfg_enable      (cfg_enable),
    .cfg_area_id     (cfg_area_id),
    .cfg_n_rb        (cfg_n_rb),
    .cfg_non_mbsfn   (cfg_non_mbsfn),
    .core_active     (input_active),
    .core_pointers_ready (pointers_ready),
    .core_wr_ptr     (status_wr_ptr),
    .core_events     (core_events)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
