// Bit-exact reference model of the TAMBOUR-PMD datapath and ring words
package tambour_pmd_model_pkg;

  // rounding and clamping
  function automatic longint model_rha(input longint value, input int shift);
    longint magnitude;
    assert (shift >= 1)
    else $error("rha shift %0d is below 1", shift);
    magnitude = (value < 0) ? -value : value;
    magnitude = (magnitude + (longint'(1) << (shift - 1))) >> shift;
    return (value < 0) ? -magnitude : magnitude;
  endfunction

  function automatic longint model_sat(input longint value, input longint low, input longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // combiner sums over the four antennas
  function automatic void model_combine(input logic [47:0] y_re, input logic [47:0] y_im,
                                        input logic [47:0] h_re, input logic [47:0] h_im,
                                        output longint z_re, output longint z_im,
                                        output longint power);
    longint yr;
    longint yi;
    longint hr;
    longint hi;
    longint zr_antenna;
    longint zi_antenna;
    longint power_antenna;

    z_re = 0;
    z_im = 0;
    power = 0;
    for (int a = 0; a < 4; a++) begin
      yr = longint'($signed(y_re[12*a+:12]));
      yi = longint'($signed(y_im[12*a+:12]));
      hr = longint'($signed(h_re[12*a+:12]));
      hi = longint'($signed(h_im[12*a+:12]));
      zr_antenna = hr * yr + hi * yi;
      zi_antenna = hr * yi - hi * yr;
      power_antenna = hr * hr + hi * hi;
      assert (zr_antenna >= -(longint'(1) << 24) && zr_antenna < (longint'(1) << 24))
      else $error("antenna %0d: Re(z) %0d does not fit 25 bits", a, zr_antenna);
      assert (zi_antenna >= -(longint'(1) << 24) && zi_antenna < (longint'(1) << 24))
      else $error("antenna %0d: Im(z) %0d does not fit 25 bits", a, zi_antenna);
      assert (power_antenna < (longint'(1) << 24))
      else $error("antenna %0d: power %0d does not fit 24 bits", a, power_antenna);
      z_re += zr_antenna;
      z_im += zi_antenna;
      power += power_antenna;
    end

    assert (z_re >= -(longint'(1) << 26) && z_re < (longint'(1) << 26))
    else $error("Re(z) %0d does not fit 27 bits", z_re);
    assert (z_im >= -(longint'(1) << 26) && z_im < (longint'(1) << 26))
    else $error("Im(z) %0d does not fit 27 bits", z_im);
    assert (power < (longint'(1) << 26))
    else $error("p %0d does not fit 26 bits", power);
  endfunction

  // reciprocal table, built from its formula
  function automatic int unsigned model_recip_entry(input int k);
    longint entry;
    assert (k >= 0 && k <= 256)
    else $error("reciprocal table index %0d out of range", k);
    entry = ((longint'(1) << 25) + 256 + longint'(k)) / (2 * (256 + longint'(k)));
    if (entry > 65535) begin
      entry = 65535;
    end
    return 32'(entry);
  endfunction

  // x shifted up until bit 25 is set
  function automatic void model_normalize(input longint unsigned x, output longint unsigned m,
                                          output int unsigned exp);
    assert (x > 0 && x < (64'd1 << 26))
    else $error("reciprocal input %0d out of range", x);
    exp = 0;
    for (int bit_index = 25; bit_index >= 0; bit_index--) begin
      if (x[bit_index]) begin
        exp = unsigned'(bit_index);
        break;
      end
    end
    m = x << (25 - exp);
  endfunction

  function automatic void model_recip(input longint unsigned x, output int unsigned mant,
                                      output int unsigned exp);
    longint unsigned m;
    longint index;
    longint fraction;
    longint upper;
    longint lower;
    longint interpolated;
    longint rounded;

    model_normalize(x, m, exp);
    index = longint'(m[24:17]);
    fraction = longint'(m[16:9]);
    upper = longint'(model_recip_entry(int'(index)));
    lower = longint'(model_recip_entry(int'(index) + 1));
    interpolated = upper - (((upper - lower) * fraction + 128) >> 8);
    rounded = (interpolated + 8) >> 4;
    if (rounded > 4095) begin
      rounded = 4095;
    end
    mant = 32'(rounded);

    assert (mant >= 2048 && mant <= 4095)
    else $error("reciprocal mantissa %0d of %0d out of range", mant, x);
    assert (exp <= 25)
    else $error("reciprocal exponent %0d of %0d out of range", exp, x);
  endfunction

  // Max-log distance terms of one axis (3GPP TS 36.211, section 7.1.4): the
  // squared distance to the nearest point whose bit is 1 less that to the
  // nearest point whose bit is 0, over 4u, where the points lie at odd
  // multiples of u = T2 / 2. A positive term favours a 0 bit. The pieces
  // meet at the thresholds T2, T4 and 3*T2.
  function automatic void model_distances(input longint x, input longint t2,
                                          output longint d_sign, output longint d_middle,
                                          output longint d_inner);
    longint a;
    longint s;
    a = (x < 0) ? -x : x;
    s = (x < 0) ? -1 : 1;
    if (a <= t2) begin
      d_sign = x;
      d_middle = 3 * t2 - 2 * a;
    end else if (a <= 2 * t2) begin
      d_sign = 2 * x - s * t2;
      d_middle = 2 * t2 - a;
    end else if (a <= 3 * t2) begin
      d_sign = 3 * x - s * 3 * t2;
      d_middle = 2 * t2 - a;
    end else begin
      d_sign = 4 * x - s * 6 * t2;
      d_middle = 5 * t2 - 2 * a;
    end
    d_inner = t2 - ((2 * t2 - a < 0) ? a - 2 * t2 : 2 * t2 - a);
  endfunction

  // demapper, with the six distance terms
  function automatic void model_llrs_detail(input logic [47:0] y_re, input logic [47:0] y_im,
                                            input logic [47:0] h_re, input logic [47:0] h_im,
                                            input logic [15:0] noise_var,
                                            output logic [23:0] llrs, output longint distance[6]);
    longint z_re;
    longint z_im;
    longint power;
    longint unsigned denominator;
    longint unsigned normalized;
    int unsigned r_mant;
    int unsigned r_exp;
    int unsigned q_mant;
    int unsigned q_exp;
    longint xi;
    longint xq;
    longint mu;
    longint t2;
    longint gain;
    longint scale;
    int shift;
    longint llr;

    llrs = '0;
    for (int b = 0; b < 6; b++) begin
      distance[b] = 0;
    end

    model_combine(y_re, y_im, h_re, h_im, z_re, z_im, power);
    denominator = unsigned'(power) + (64'(noise_var) << 8);
    assert (denominator < (64'd1 << 26))
    else $error("d %0d does not fit 26 bits", denominator);

    // d = 0 only with no channel and no noise
    if (denominator == 0) begin
      return;
    end

    // equalized symbol and gain
    model_recip(denominator, r_mant, r_exp);
    model_normalize(denominator, normalized, r_exp);
    xi = model_sat(model_rha(z_re * longint'(r_mant), int'(r_exp) + 2), -32768, 32767);
    xq = model_sat(model_rha(z_im * longint'(r_mant), int'(r_exp) + 2), -32768, 32767);
    mu = (power * longint'(r_mant) + (longint'(1) << (r_exp + 1))) >> (r_exp + 2);
    if (mu > 2047) begin
      mu = 2047;
    end
    t2 = (mu * 1264 + 2048) >> 12;

    // max-log distance terms: bit b0 from XI, b1 from XQ, and so on
    model_distances(xi, t2, distance[0], distance[2], distance[4]);
    model_distances(xq, t2, distance[1], distance[3], distance[5]);

    // zero noise saturates by sign
    if (noise_var == 0) begin
      for (int b = 0; b < 6; b++) begin
        llr = (distance[b] > 0) ? 7 : ((distance[b] < 0) ? -7 : 0);
        llrs[4*b+:4] = llr[3:0];
      end
      return;
    end

    // LLR scale s = d * q
    model_recip(64'(noise_var), q_mant, q_exp);
    assert (q_exp <= 15)
    else $error("noise exponent %0d out of range", q_exp);
    gain = (longint'(q_mant) * 2528 + 2048) >> 12;
    assert (gain >= 1264 && gain <= 2527)
    else $error("gain G %0d out of range", gain);
    scale = (longint'(normalized >> 14) * gain) >> 12;
    assert (scale >= 632 && scale <= 2527)
    else $error("scale SM %0d out of range", scale);
    shift = 29 + int'(q_exp) - int'(r_exp);
    assert (shift >= 4 && shift <= 21)
    else $error("LLR shift %0d out of range", shift);

    for (int b = 0; b < 6; b++) begin
      llr = model_sat(model_rha(distance[b] * scale, shift), -7, 7);
      llrs[4*b+:4] = llr[3:0];
    end
  endfunction

  function automatic logic [23:0] model_llrs(input logic [47:0] y_re, input logic [47:0] y_im,
                                             input logic [47:0] h_re, input logic [47:0] h_im,
                                             input logic [15:0] noise_var);
    logic [23:0] llrs;
    longint distance[6];
    model_llrs_detail(y_re, y_im, h_re, h_im, noise_var, llrs, distance);
    return llrs;
  endfunction

  // descrambler
  function automatic logic [23:0] model_descramble(input logic [23:0] llrs, input logic [5:0] c_bits);
    logic [23:0] result;
    logic signed [3:0] llr;
    result = llrs;
    for (int b = 0; b < 6; b++) begin
      llr = llrs[4*b+:4];
      assert (llr != -4'sd8)
      else $error("LLR %0d is -8", b);
      if (c_bits[b]) begin
        result[4*b+:4] = -llr;
      end
    end
    return result;
  endfunction

  function automatic int unsigned model_c_init(input int subframe, input int area_id);
    assert (subframe >= 0 && subframe <= 9)
    else $error("subframe %0d out of range", subframe);
    assert (area_id >= 0 && area_id <= 255)
    else $error("MBSFN area ID %0d out of range", area_id);
    return unsigned'(subframe * 512 + area_id);
  endfunction

  // Gold sequence, 3GPP TS 36.211 section 7.2
  class model_gold;
    local logic [30:0] x1;
    local logic [30:0] x2;

    function new(int unsigned c_init);
      assert (c_init[31] == 1'b0)
      else $error("c_init %0d does not fit 31 bits", c_init);
      x1 = 31'd1;
      x2 = c_init[30:0];
      repeat (1600) begin
        step();
      end
    endfunction

    local function void step();
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    endfunction

    function logic [5:0] next6();
      logic [5:0] bits;
      for (int b = 0; b < 6; b++) begin
        bits[b] = x1[0] ^ x2[0];
        step();
      end
      return bits;
    endfunction
  endclass

  // frame structure
  function automatic bit model_is_data(input int symbol, input int k, input int n_rb, input int non_mbsfn);
    if (symbol < non_mbsfn || symbol > 11) begin
      return 1'b0;
    end
    if (k < 0 || k >= 12 * n_rb) begin
      return 1'b0;
    end

    // MBSFN reference signals
    if ((symbol == 2 || symbol == 10) && k % 2 == 0) begin
      return 1'b0;
    end
    if (symbol == 6 && k % 2 == 1) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int model_data_per_subframe(input int n_rb, input int non_mbsfn);
    int count;
    assert (n_rb >= 6 && n_rb <= 100)
    else $error("N_RB %0d out of range", n_rb);
    assert (non_mbsfn >= 1 && non_mbsfn <= 2)
    else $error("NON_MBSFN_SYMBOLS %0d out of range", non_mbsfn);
    count = 0;
    for (int symbol = 0; symbol < 12; symbol++) begin
      for (int k = 0; k < 12 * n_rb; k++) begin
        if (model_is_data(symbol, k, n_rb, non_mbsfn)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // ring word
  function automatic logic [127:0] model_word(input logic [23:0] subcarrier[5], input int count,
                                              input bit sf_start, input int subframe);
    logic [127:0] word;
    assert (count >= 1 && count <= 5)
    else $error("word count %0d out of range", count);
    assert (subframe >= 0 && subframe <= 9)
    else $error("word subframe %0d out of range", subframe);
    word = '0;
    for (int s = 0; s < 5; s++) begin
      if (s < count) begin
        word[24*s+:24] = subcarrier[s];
      end
    end
    word[122:120] = count[2:0];
    word[123] = sf_start;
    word[127:124] = subframe[3:0];
    return word;
  endfunction

  // input stage, descrambler and packer at the level of accepted beats
  class model_stream;
    logic [127:0] words[$];
    int unsigned data_subcarriers;
    int unsigned short_symbols;
    int unsigned long_symbols;
    int unsigned index_errors;

    local int resource_blocks;
    local int non_mbsfn_symbols;
    local int area;
    local bit discarding;
    local int symbol_now;
    local bit symbol_dropped;
    local int beats_in_symbol;
    local logic [15:0] symbol_noise;
    local int subframe_now;
    local int subcarrier_index;
    local model_gold gold;
    local logic [23:0] open_slots[5];
    local int open_count;
    local bit open_start;

    function new(int n_rb, int non_mbsfn, int area_id);
      data_subcarriers = 0;
      short_symbols = 0;
      long_symbols = 0;
      index_errors = 0;
      restart(n_rb, non_mbsfn, area_id);
    endfunction

    // The open word is dropped, as a core reset loses it. After an enable
    // fall, stop() has already written it.
    function void restart(int n_rb, int non_mbsfn, int area_id);
      assert (n_rb >= 6 && n_rb <= 100)
      else $error("N_RB %0d out of range", n_rb);
      assert (non_mbsfn >= 1 && non_mbsfn <= 2)
      else $error("NON_MBSFN_SYMBOLS %0d out of range", non_mbsfn);
      assert (area_id >= 0 && area_id <= 255)
      else $error("MBSFN area ID %0d out of range", area_id);
      resource_blocks = n_rb;
      non_mbsfn_symbols = non_mbsfn;
      area = area_id;
      discarding = 1'b1;
      beats_in_symbol = 0;
      open_count = 0;
      open_start = 1'b0;
    endfunction

    function void stop();
      close_word();
      discarding = 1'b1;
    endfunction

    function void beat(bit first, int symbol, int subframe, logic [15:0] noise_var,
                       logic [47:0] y_re, logic [47:0] y_im, logic [47:0] h_re, logic [47:0] h_im);
      bit in_range;
      int k;

      // A first beat out of range drops its own symbol only, and the next
      // symbol goes on in the same subframe. Nothing is checked while
      // discarding.
      if (first) begin
        in_range = symbol >= 0 && symbol <= 11 && subframe >= 0 && subframe <= 9;
        if (discarding) begin
          if (!in_range || symbol != 0) begin
            return;
          end
          discarding = 1'b0;
        end else begin
          if (!in_range) begin
            index_errors++;
          end
          if (beats_in_symbol < 12 * resource_blocks) begin
            short_symbols++;
          end
        end
        symbol_now = symbol;
        symbol_dropped = !in_range;
        symbol_noise = noise_var;
        beats_in_symbol = 0;
        if (in_range && symbol == 0) begin
          start_subframe(subframe);
        end
      end else begin
        if (discarding) begin
          return;
        end
        if (beats_in_symbol >= 12 * resource_blocks) begin
          long_symbols++;
          return;
        end
      end

      // classify by subcarrier
      k = beats_in_symbol;
      beats_in_symbol++;
      if (symbol_dropped || !model_is_data(symbol_now, k, resource_blocks, non_mbsfn_symbols)) begin
        return;
      end
      take_subcarrier(model_llrs(y_re, y_im, h_re, h_im, symbol_noise));
      if (symbol_now == 11 && k == 12 * resource_blocks - 1) begin
        close_word();
      end
    endfunction

    // c_init goes through a variable, because a function call written inside
    // new() reaches the constructor as 0 in version 5.046 of Verilator.
    local function void start_subframe(int subframe);
      int unsigned c_init;
      close_word();
      subframe_now = subframe;
      subcarrier_index = 0;
      c_init = model_c_init(subframe, area);
      gold = new(c_init);
    endfunction

    local function void take_subcarrier(logic [23:0] llrs);
      open_slots[open_count] = model_descramble(llrs, gold.next6());
      if (subcarrier_index == 0) begin
        open_start = 1'b1;
      end
      open_count++;
      subcarrier_index++;
      data_subcarriers++;
      if (open_count == 5) begin
        close_word();
      end
    endfunction

    local function void close_word();
      if (open_count == 0) begin
        return;
      end
      words.push_back(model_word(open_slots, open_count, open_start, subframe_now));
      open_count = 0;
      open_start = 1'b0;
    endfunction
  endclass

endpackage
