// Soft demapper: equalized symbol z*R and MMSE gain p*R, the max-log distance
// terms of 64QAM (the nearest point with each bit value, thresholds scaled by
// mu), and six LLRs D*SM rounded half away from zero and saturated to +-7. The axes are carried as magnitude and
// sign from the first stage on, because every later step works on |XI| and |XQ|.
// A zero noise variance selects a shift of 0, and because SM is at least 632
// every nonzero term then saturates. A zero d clears the scale, which gives
// all LLRs 0.
module tambour_demapper
  import tambour_pmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [26:0] in_z_re,
  input  logic [26:0] in_z_im,
  input  logic [25:0] in_p,
  input  logic        in_d_zero,
  input  logic [11:0] in_r_mant,
  input  logic [4:0]  in_r_exp,
  input  logic [11:0] in_d_mant,
  input  logic        in_noise_zero,
  input  logic [11:0] in_q_gain,
  input  logic [3:0]  in_q_exp,
  input  logic        in_sf_start,
  input  logic        in_sf_last,
  input  logic        in_flush,
  input  logic [3:0]  in_subframe,

  output logic        out_valid,
  output logic [23:0] out_llr,
  output logic        out_sf_start,
  output logic        out_sf_last,
  output logic        out_flush,
  output logic [3:0]  out_subframe
);

  localparam int STAGES = 6;

  // 2/sqrt(42) with 12 fractional bits
  localparam logic [10:0] THRESHOLD_SCALE = 11'd1264;

  // control
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] sf_start;
  logic [STAGES-1:0] sf_last;
  logic [STAGES-1:0] flush;

  // The unit's clock stops while no subcarrier or token is inside, and the
  // control registers, which then hold only zeros, run on it too.
  logic unit_busy;
  logic unit_clk;

  assign unit_busy = rst | in_valid | in_sf_start | in_sf_last | in_flush
                   | (|valid) | (|sf_start) | (|sf_last) | (|flush);

  tambour_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      valid <= '0;
      sf_start <= '0;
      sf_last <= '0;
      flush <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
      sf_start <= {sf_start[STAGES-2:0], in_sf_start};
      sf_last <= {sf_last[STAGES-2:0], in_sf_last};
      flush <= {flush[STAGES-2:0], in_flush};
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_sf_start = sf_start[STAGES-1];
  assign out_sf_last = sf_last[STAGES-1];
  assign out_flush = flush[STAGES-1];

  // clock gates
  logic clock_products;
  logic clock_equalize;
  logic clock_thresholds;
  logic clock_distances;
  logic clock_scale;
  logic clock_output;

  tambour_clock_gate u_gate_products (
    .clk         (unit_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_products)
  );

  tambour_clock_gate u_gate_equalize (
    .clk         (unit_clk),
    .enable      (valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clock_equalize)
  );

  tambour_clock_gate u_gate_thresholds (
    .clk         (unit_clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clock_thresholds)
  );

  tambour_clock_gate u_gate_distances (
    .clk         (unit_clk),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clock_distances)
  );

  tambour_clock_gate u_gate_scale (
    .clk         (unit_clk),
    .enable      (valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clock_scale)
  );

  tambour_clock_gate u_gate_output (
    .clk         (unit_clk),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clock_output)
  );

  // stage 1: products in carry-save form
  logic [37:0]      rounding;
  logic [1:0][37:0] real_partial;
  logic [1:0][37:0] imag_partial;
  logic [1:0][37:0] gain_partial;
  logic [1:0][23:0] scale_partial;
  logic [5:0]       shift;

  // rounding for the shift by e+2
  assign rounding = 38'd2 << in_r_exp;

  // A negative z takes the negated digits of R, which gives |z|*R.
  tambour_multiplier #(
    .PRODUCTS (1),
    .A_WIDTH  (27),
    .B_WIDTH  (12),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b0),
    .WIDTH    (38)
  ) u_real (
    .a       (in_z_re),
    .b       (in_r_mant),
    .negate  (in_z_re[26]),
    .addend  (rounding),
    .partial (real_partial)
  );

  tambour_multiplier #(
    .PRODUCTS (1),
    .A_WIDTH  (27),
    .B_WIDTH  (12),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b0),
    .WIDTH    (38)
  ) u_imag (
    .a       (in_z_im),
    .b       (in_r_mant),
    .negate  (in_z_im[26]),
    .addend  (rounding),
    .partial (imag_partial)
  );

  tambour_multiplier #(
    .PRODUCTS (1),
    .A_WIDTH  (26),
    .B_WIDTH  (12),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .WIDTH    (38)
  ) u_gain (
    .a       (in_p),
    .b       (in_r_mant),
    .negate  (1'b0),
    .addend  (rounding),
    .partial (gain_partial)
  );

  tambour_multiplier #(
    .PRODUCTS (1),
    .A_WIDTH  (12),
    .B_WIDTH  (12),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .WIDTH    (24)
  ) u_scale (
    .a       (in_d_mant),
    .b       (in_q_gain),
    .negate  (1'b0),
    .addend  (24'd0),
    .partial (scale_partial)
  );

  // The LLR shift is sh - 1, because stage 6 rounds on the last halving.
  assign shift = in_noise_zero ? 6'd0 : 6'd28 + 6'(in_q_exp) - 6'(in_r_exp);

  logic [1:0][37:0] real_partial_1;
  logic [1:0][37:0] imag_partial_1;
  logic [1:0][37:0] gain_partial_1;
  logic [1:0][23:0] scale_partial_1;
  logic [4:0]       exponent_1;
  logic [5:0]       shift_1;
  logic [1:0]       negative_1;
  logic             d_zero_1;
  logic [3:0]       subframe_1;

  always_ff @(posedge clock_products) begin
    real_partial_1 <= real_partial;
    imag_partial_1 <= imag_partial;
    gain_partial_1 <= gain_partial;
    scale_partial_1 <= scale_partial;
    exponent_1 <= in_r_exp;
    shift_1 <= shift;
    negative_1 <= {in_z_im[26], in_z_re[26]};
    d_zero_1 <= in_d_zero;
    subframe_1 <= in_subframe;
  end

  // stage 2: XI, XQ and mu
  logic [35:0]      real_total;
  logic [35:0]      imag_total;
  logic [35:0]      gain_total;
  logic [1:0][35:0] shifted;
  logic [1:0][15:0] amplitude;
  logic [10:0]      mu;
  logic [11:0]      scale;

  assign real_total = 36'((real_partial_1[0] + real_partial_1[1]) >> 2);
  assign imag_total = 36'((imag_partial_1[0] + imag_partial_1[1]) >> 2);
  assign gain_total = 36'((gain_partial_1[0] + gain_partial_1[1]) >> 2);

  assign shifted[0] = real_total >> exponent_1;
  assign shifted[1] = imag_total >> exponent_1;

  // |XI| saturates at 32767, or at 32768 for a negative XI.
  for (genvar axis = 0; axis < 2; axis++) begin : g_saturate
    logic [35:0] limit;

    assign limit = {20'd0, negative_1[axis], {15{!negative_1[axis]}}};
    assign amplitude[axis] = shifted[axis] > limit ? limit[15:0] : shifted[axis][15:0];
  end

  // p never exceeds d, so mu stays below 2048 without a clamp.
  assign mu = 11'(gain_total >> exponent_1);

  assign scale = 12'((scale_partial_1[0] + scale_partial_1[1]) >> 12);

  logic [1:0][15:0] amplitude_2;
  logic [1:0]       negative_2;
  logic [10:0]      mu_2;
  logic [11:0]      scale_2;
  logic [5:0]       shift_2;
  logic [3:0]       subframe_2;

  always_ff @(posedge clock_equalize) begin
    amplitude_2 <= amplitude;
    negative_2 <= negative_1;
    mu_2 <= mu;
    scale_2 <= d_zero_1 ? 12'd0 : scale;
    shift_2 <= shift_1;
    subframe_2 <= subframe_1;
  end

  // stage 3: thresholds T2 and 3*T2
  logic [9:0] threshold;

  assign threshold = 10'((mu_2 * THRESHOLD_SCALE + 22'd2048) >> 12);

  logic [1:0][15:0] amplitude_3;
  logic [1:0]       negative_3;
  logic [9:0]       threshold_two_3;
  logic [10:0]      threshold_six_3;
  logic [11:0]      scale_3;
  logic [5:0]       shift_3;
  logic [3:0]       subframe_3;

  always_ff @(posedge clock_thresholds) begin
    amplitude_3 <= amplitude_2;
    negative_3 <= negative_2;
    threshold_two_3 <= threshold;
    threshold_six_3 <= 11'(threshold) + {threshold, 1'b0};
    scale_3 <= scale_2;
    shift_3 <= shift_2;
    subframe_3 <= subframe_2;
  end

  // stage 4: max-log distance terms as magnitude and sign, with A = |X|
  //   D0 = X for A <= T2, 2X - T2 up to T4, 3X - 3*T2 up to 3*T2, 4X - 6*T2 above,
  //        each of the sign of X;
  //   D2 = 3*T2 - 2A for A <= T2, T4 - A up to 3*T2, 5*T2 - 2A above;
  //   D4 = T2 - |T4 - A|, which is 3*T2 - A above T4 and A - T2 below it.
  // The terms meet at the thresholds, so a level on one takes either side.
  // A magnitude above 2^15 is clamped to 2^15: with SM at least 632 and a
  // shift of at most 21 such a term gives +-7 either way.
  localparam logic [17:0] MAGNITUDE_LIMIT = 18'd32768;

  logic [5:0][15:0] magnitude;
  logic [5:0]       negative;
  logic [17:0]      threshold_two;
  logic [17:0]      threshold_four;
  logic [17:0]      threshold_six;

  assign threshold_two = 18'(threshold_two_3);
  assign threshold_four = 18'({threshold_two_3, 1'b0});
  assign threshold_six = 18'(threshold_six_3);

  function automatic logic [15:0] clamp(input logic [17:0] value);
    return value > MAGNITUDE_LIMIT ? MAGNITUDE_LIMIT[15:0] : value[15:0];
  endfunction

  for (genvar axis = 0; axis < 2; axis++) begin : g_distance
    logic [17:0] level;
    logic [17:0] level_two;
    logic        above_two;
    logic        above_four;
    logic        above_six;
    logic [17:0] sign_term;
    logic [17:0] middle_term;

    assign level = 18'(amplitude_3[axis]);
    assign level_two = {level[16:0], 1'b0};
    assign above_two = level > threshold_two;
    assign above_four = level > threshold_four;
    assign above_six = level > threshold_six;

    assign sign_term = above_six  ? {level[15:0], 2'b00} - {threshold_six[16:0], 1'b0}
                     : above_four ? level + level_two - threshold_six
                     : above_two  ? level_two - threshold_two
                     :              level;
    assign magnitude[axis] = clamp(sign_term);
    assign negative[axis] = negative_3[axis];

    assign middle_term = above_six  ? level_two - threshold_four - threshold_six
                       : above_four ? level - threshold_four
                       : above_two  ? threshold_four - level
                       :              threshold_six - level_two;
    assign magnitude[axis+2] = clamp(middle_term);
    assign negative[axis+2] = above_four;

    assign magnitude[axis+4] = above_four ? (above_six ? level[15:0] - threshold_six[15:0]
                                                       : threshold_six[15:0] - level[15:0])
                                          : (above_two ? level[15:0] - threshold_two[15:0]
                                                       : threshold_two[15:0] - level[15:0]);
    assign negative[axis+4] = above_four ? above_six : !above_two;
  end

  logic [5:0][15:0] magnitude_4;
  logic [5:0]       negative_4;
  logic [11:0]      scale_4;
  logic [5:0]       shift_4;
  logic [3:0]       subframe_4;

  always_ff @(posedge clock_distances) begin
    magnitude_4 <= magnitude;
    negative_4 <= negative;
    scale_4 <= scale_3;
    shift_4 <= shift_3;
    subframe_4 <= subframe_3;
  end

  // stage 5: |D| * SM in carry-save form
  logic [5:0][1:0][26:0] llr_partial;

  for (genvar bit_index = 0; bit_index < LLRS_PER_SUBCARRIER; bit_index++) begin : g_product
    tambour_multiplier #(
      .PRODUCTS (1),
      .A_WIDTH  (16),
      .B_WIDTH  (12),
      .A_SIGNED (1'b0),
      .B_SIGNED (1'b0),
      .WIDTH    (27)
    ) u_llr (
      .a       (magnitude_4[bit_index]),
      .b       (scale_4),
      .negate  (1'b0),
      .addend  (27'd0),
      .partial (llr_partial[bit_index])
    );
  end

  logic [5:0][1:0][26:0] llr_partial_5;
  logic [5:0]            negative_5;
  logic [5:0]            shift_5;
  logic [3:0]            subframe_5;

  always_ff @(posedge clock_scale) begin
    llr_partial_5 <= llr_partial;
    negative_5 <= negative_4;
    shift_5 <= shift_4;
    subframe_5 <= subframe_4;
  end

  // stage 6: shift, round and saturate
  logic [23:0] llr;

  for (genvar bit_index = 0; bit_index < LLRS_PER_SUBCARRIER; bit_index++) begin : g_round
    logic [26:0] product;
    logic [26:0] scaled;
    logic [2:0]  rounded;
    logic [2:0]  level;

    assign product = llr_partial_5[bit_index][0] + llr_partial_5[bit_index][1];
    assign scaled = product >> shift_5;
    assign rounded = 3'((scaled[3:0] + 4'd1) >> 1);
    assign level = scaled > 27'd12 ? 3'd7 : rounded;
    assign llr[LLR_BITS*bit_index +: LLR_BITS] = negative_5[bit_index] ? -{1'b0, level} : {1'b0, level};
  end

  always_ff @(posedge clock_output) begin
    out_llr <= llr;
    out_subframe <= subframe_5;
  end

endmodule
