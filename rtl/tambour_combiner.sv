// MMSE combiner: conj(h)*y and |h|^2 summed over the four antennas, d = p + n,
// and the reciprocals 1/d per subcarrier and 1/n per symbol.
// The products of all antennas are reduced to a few carry-save rows in the
// first stage and added up in the second, and the reciprocal of d takes a
// normalization and table stage and an interpolation stage. The noise
// reciprocal has registers of its own that load only as the noise marker
// passes, so each of its stages holds the noise of the symbol whose subcarrier
// is in the same stage.
module tambour_combiner
  import tambour_pmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [47:0] in_y_re,
  input  logic [47:0] in_y_im,
  input  logic [47:0] in_h_re,
  input  logic [47:0] in_h_im,
  input  logic        in_noise_new,
  input  logic [15:0] in_noise_var,
  input  logic        in_sf_start,
  input  logic        in_sf_last,
  input  logic        in_flush,
  input  logic [3:0]  in_subframe,

  output logic        out_valid,
  output logic [26:0] out_z_re,
  output logic [26:0] out_z_im,
  output logic [25:0] out_p,
  output logic        out_d_zero,
  output logic [11:0] out_r_mant,
  output logic [4:0]  out_r_exp,
  output logic [11:0] out_d_mant,
  output logic        out_noise_zero,
  output logic [11:0] out_q_gain,
  output logic [3:0]  out_q_exp,
  output logic        out_sf_start,
  output logic        out_sf_last,
  output logic        out_flush,
  output logic [3:0]  out_subframe
);

  localparam int STAGES = 4;
  localparam int PRODUCTS = 2 * ANTENNAS;

  // Rows left by the trees of stage 1. The squares skip the Booth recoding,
  // which leaves time for one more level of counters.
  localparam int PARTIAL_ROWS = 6;
  localparam int POWER_ROWS = 4;

  // 4/sqrt(42) with 12 fractional bits
  localparam logic [11:0] GAIN_SCALE = 12'd2528;

  // Both roundings of the interpolation fold into the constant 2175.
  function automatic logic [11:0] interpolate(logic [15:0] base, logic [7:0] slope, logic [7:0] fraction);
    logic [15:0] step;
    logic [12:0] rounded;
    step = slope * fraction;
    rounded = 13'(({1'b0, base, 8'd0} - {9'd0, step} + 25'd2175) >> 12);
    return rounded[12] ? 12'hFFF : rounded[11:0];
  endfunction

  // control
  logic [STAGES-1:0]   valid;
  logic [STAGES-1:0]   sf_start;
  logic [STAGES-1:0]   sf_last;
  logic [STAGES-1:0]   flush;
  logic [STAGES-2:0]   noise_marker;
  logic                noise_load;

  assign noise_load = in_valid & in_noise_new;

  // The unit's clock stops while no subcarrier, marker or token is inside, so
  // that the tree below stands still at idle. The control registers then hold
  // only zeros, so they can run on it too.
  logic unit_busy;
  logic unit_clk;

  assign unit_busy = rst | in_valid | in_sf_start | in_sf_last | in_flush
                   | (|valid) | (|sf_start) | (|sf_last) | (|flush) | (|noise_marker);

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
      noise_marker <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
      sf_start <= {sf_start[STAGES-2:0], in_sf_start};
      sf_last <= {sf_last[STAGES-2:0], in_sf_last};
      flush <= {flush[STAGES-2:0], in_flush};
      noise_marker <= {noise_marker[STAGES-3:0], noise_load};
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_sf_start = sf_start[STAGES-1];
  assign out_sf_last = sf_last[STAGES-1];
  assign out_flush = flush[STAGES-1];

  // clock gates
  logic clock_products;
  logic clock_sums;
  logic clock_table;
  logic clock_output;
  logic clock_noise_input;
  logic clock_noise_table;
  logic clock_noise_interpolate;
  logic clock_noise_gain;

  tambour_clock_gate u_gate_products (
    .clk         (unit_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_products)
  );

  tambour_clock_gate u_gate_sums (
    .clk         (unit_clk),
    .enable      (valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clock_sums)
  );

  tambour_clock_gate u_gate_table (
    .clk         (unit_clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clock_table)
  );

  tambour_clock_gate u_gate_output (
    .clk         (unit_clk),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clock_output)
  );

  tambour_clock_gate u_gate_noise_input (
    .clk         (unit_clk),
    .enable      (noise_load),
    .test_enable (scan_en),
    .gated_clk   (clock_noise_input)
  );

  tambour_clock_gate u_gate_noise_table (
    .clk         (unit_clk),
    .enable      (noise_marker[0]),
    .test_enable (scan_en),
    .gated_clk   (clock_noise_table)
  );

  tambour_clock_gate u_gate_noise_interpolate (
    .clk         (unit_clk),
    .enable      (noise_marker[1]),
    .test_enable (scan_en),
    .gated_clk   (clock_noise_interpolate)
  );

  tambour_clock_gate u_gate_noise_gain (
    .clk         (unit_clk),
    .enable      (noise_marker[2]),
    .test_enable (scan_en),
    .gated_clk   (clock_noise_gain)
  );

  // stage 1: partial products
  logic [PARTIAL_ROWS-1:0][26:0] real_partial;
  logic [PARTIAL_ROWS-1:0][26:0] imag_partial;
  logic [POWER_ROWS-1:0][25:0]   power_partial;

  // products 0 to 3 use h_re, 4 to 7 h_im
  tambour_multiplier #(
    .PRODUCTS    (PRODUCTS),
    .A_WIDTH     (SAMPLE_BITS),
    .B_WIDTH     (SAMPLE_BITS),
    .A_SIGNED    (1'b1),
    .B_SIGNED    (1'b1),
    .OUTPUT_ROWS (PARTIAL_ROWS),
    .WIDTH       (27)
  ) u_real (
    .a       ({in_h_im, in_h_re}),
    .b       ({in_y_im, in_y_re}),
    .negate  (8'h00),
    .addend  (27'd0),
    .partial (real_partial)
  );

  tambour_multiplier #(
    .PRODUCTS    (PRODUCTS),
    .A_WIDTH     (SAMPLE_BITS),
    .B_WIDTH     (SAMPLE_BITS),
    .A_SIGNED    (1'b1),
    .B_SIGNED    (1'b1),
    .OUTPUT_ROWS (PARTIAL_ROWS),
    .WIDTH       (27)
  ) u_imag (
    .a       ({in_h_im, in_h_re}),
    .b       ({in_y_re, in_y_im}),
    .negate  (8'hF0),
    .addend  (27'd0),
    .partial (imag_partial)
  );

  tambour_squarer #(
    .TERMS       (PRODUCTS),
    .INPUT_WIDTH (SAMPLE_BITS),
    .OUTPUT_ROWS (POWER_ROWS),
    .WIDTH       (26)
  ) u_power (
    .x       ({in_h_im, in_h_re}),
    .partial (power_partial)
  );

  logic [PARTIAL_ROWS-1:0][26:0] real_partial_1;
  logic [PARTIAL_ROWS-1:0][26:0] imag_partial_1;
  logic [POWER_ROWS-1:0][25:0]   power_partial_1;
  logic [3:0]                    subframe_1;

  always_ff @(posedge clock_products) begin
    real_partial_1 <= real_partial;
    imag_partial_1 <= imag_partial;
    power_partial_1 <= power_partial;
    subframe_1 <= in_subframe;
  end

  // noise stage 1: new variance
  logic [15:0] noise_1;

  always_ff @(posedge clock_noise_input) begin
    noise_1 <= in_noise_var;
  end

  // stage 2: final adds and d = p + n
  logic [26:0] z_re;
  logic [26:0] z_im;
  logic [25:0] power;
  logic [25:0] denominator;

  always_comb begin
    z_re = '0;
    z_im = '0;
    power = '0;
    denominator = {2'b00, noise_1, 8'd0};
    for (int row = 0; row < PARTIAL_ROWS; row++) begin
      z_re = z_re + real_partial_1[row];
      z_im = z_im + imag_partial_1[row];
    end
    for (int row = 0; row < POWER_ROWS; row++) begin
      power = power + power_partial_1[row];
      denominator = denominator + power_partial_1[row];
    end
  end

  logic [26:0] z_re_2;
  logic [26:0] z_im_2;
  logic [25:0] power_2;
  logic [25:0] denominator_2;
  logic [3:0]  subframe_2;

  always_ff @(posedge clock_sums) begin
    z_re_2 <= z_re;
    z_im_2 <= z_im;
    power_2 <= power;
    denominator_2 <= denominator;
    subframe_2 <= subframe_1;
  end

  // noise stage 2: normalization and table
  logic [3:0]  noise_exponent;
  logic [15:0] noise_normalized;
  logic [15:0] noise_base;
  logic [7:0]  noise_slope;

  always_comb begin
    noise_exponent = '0;
    for (int position = 1; position < 16; position++) begin
      if (noise_1[position]) begin
        noise_exponent = 4'(position);
      end
    end
  end

  assign noise_normalized = noise_1 << (4'd15 - noise_exponent);

  tambour_reciprocal_table u_noise_table (
    .index (noise_normalized[14:7]),
    .base  (noise_base),
    .slope (noise_slope)
  );

  logic [15:0] noise_base_2;
  logic [7:0]  noise_slope_2;
  logic [6:0]  noise_fraction_2;
  logic [3:0]  noise_exponent_2;
  logic        noise_zero_2;

  always_ff @(posedge clock_noise_table) begin
    noise_base_2 <= noise_base;
    noise_slope_2 <= noise_slope;
    noise_fraction_2 <= noise_normalized[6:0];
    noise_exponent_2 <= noise_exponent;
    noise_zero_2 <= !noise_normalized[15];
  end

  // stage 3: normalization and table
  logic [4:0]  d_exponent;
  logic [16:0] d_normalized;
  logic [15:0] d_base;
  logic [7:0]  d_slope;

  always_comb begin
    d_exponent = '0;
    for (int position = 1; position < 26; position++) begin
      if (denominator_2[position]) begin
        d_exponent = 5'(position);
      end
    end
  end

  // normalized bits 25 to 9
  assign d_normalized = 17'((denominator_2 << (5'd25 - d_exponent)) >> 9);

  tambour_reciprocal_table u_table (
    .index (d_normalized[15:8]),
    .base  (d_base),
    .slope (d_slope)
  );

  logic [26:0] z_re_3;
  logic [26:0] z_im_3;
  logic [25:0] power_3;
  logic [4:0]  d_exponent_3;
  logic [11:0] d_mantissa_3;
  logic [15:0] d_base_3;
  logic [7:0]  d_slope_3;
  logic [7:0]  d_fraction_3;
  logic [3:0]  subframe_3;

  always_ff @(posedge clock_table) begin
    z_re_3 <= z_re_2;
    z_im_3 <= z_im_2;
    power_3 <= power_2;
    d_exponent_3 <= d_exponent;
    d_mantissa_3 <= d_normalized[16:5];
    d_base_3 <= d_base;
    d_slope_3 <= d_slope;
    d_fraction_3 <= d_normalized[7:0];
    subframe_3 <= subframe_2;
  end

  // noise stage 3: interpolation
  logic [11:0] noise_mantissa_3;
  logic [3:0]  noise_exponent_3;
  logic        noise_zero_3;

  always_ff @(posedge clock_noise_interpolate) begin
    // the last fraction bit of a 16-bit variance is always 0
    noise_mantissa_3 <= interpolate(noise_base_2, noise_slope_2, {noise_fraction_2, 1'b0});
    noise_exponent_3 <= noise_exponent_2;
    noise_zero_3 <= noise_zero_2;
  end

  // stage 4: interpolation
  always_ff @(posedge clock_output) begin
    out_z_re <= z_re_3;
    out_z_im <= z_im_3;
    out_p <= power_3;
    out_r_mant <= interpolate(d_base_3, d_slope_3, d_fraction_3);
    out_r_exp <= d_exponent_3;
    out_d_mant <= d_mantissa_3;
    out_subframe <= subframe_3;
  end

  // a zero d has no leading one
  assign out_d_zero = !out_d_mant[11];

  // noise stage 4: LLR gain
  always_ff @(posedge clock_noise_gain) begin
    out_q_gain <= 12'((noise_mantissa_3 * GAIN_SCALE + 24'd2048) >> 12);
    out_q_exp <= noise_exponent_3;
    out_noise_zero <= noise_zero_3;
  end

endmodule
