// Known-answer and self checks of the reference model
module model_checks;
  import tambour_pmd_model_pkg::*;

  int passed = 0;
  int failed = 0;
  int mismatches = 0;
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  // xorshift, so that every simulator draws the same vectors
  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random64() % 64'(unsigned'(high - low + 1)));
  endfunction

  function automatic void mismatch(input string text);
    mismatches++;
    if (mismatches <= 4) begin
      $display("  %s", text);
    end
  endfunction

  function automatic void finish_check(input string name);
    if (mismatches == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %0d mismatches", name, mismatches);
    end
    mismatches = 0;
  endfunction

  // packing helpers
  function automatic logic [47:0] antennas(input int a0, input int a1, input int a2, input int a3);
    logic [47:0] packed_value;
    packed_value[11:0] = a0[11:0];
    packed_value[23:12] = a1[11:0];
    packed_value[35:24] = a2[11:0];
    packed_value[47:36] = a3[11:0];
    return packed_value;
  endfunction

  function automatic logic [47:0] random_antennas();
    return 48'(random64() >> 16);
  endfunction

  // each antenna at its own level, from full scale down to a few LSB
  function automatic logic [47:0] random_levels();
    logic signed [11:0] sample;
    logic [47:0] packed_value;
    for (int a = 0; a < 4; a++) begin
      sample = 12'(random64());
      packed_value[12*a+:12] = sample >>> random_range(0, 11);
    end
    return packed_value;
  endfunction

  function automatic logic [23:0] six_llrs(input int l0, input int l1, input int l2, input int l3,
                                           input int l4, input int l5);
    return {l5[3:0], l4[3:0], l3[3:0], l2[3:0], l1[3:0], l0[3:0]};
  endfunction

  function automatic int llr_of(input logic [23:0] llrs, input int b);
    logic signed [3:0] value;
    value = llrs[4*b+:4];
    return int'(value);
  endfunction

  function automatic string llr_text(input logic [23:0] llrs);
    return $sformatf("%0d %0d %0d %0d %0d %0d", llr_of(llrs, 0), llr_of(llrs, 1), llr_of(llrs, 2),
                     llr_of(llrs, 3), llr_of(llrs, 4), llr_of(llrs, 5));
  endfunction

  function automatic longint round_real(input real value);
    if (value >= 0.0) begin
      return longint'($floor(value + 0.5));
    end
    return -longint'($floor(-value + 0.5));
  endfunction

  // 64QAM, 3GPP TS 36.211 Table 7.1.4-1: I and Q times sqrt(42), indexed by
  // the bits b(i) .. b(i+5) read as a binary number with b(i) first
  int qam_i[64] = '{
    3, 3, 1, 1, 3, 3, 1, 1, 5, 5, 7, 7, 5, 5, 7, 7,
    3, 3, 1, 1, 3, 3, 1, 1, 5, 5, 7, 7, 5, 5, 7, 7,
    -3, -3, -1, -1, -3, -3, -1, -1, -5, -5, -7, -7, -5, -5, -7, -7,
    -3, -3, -1, -1, -3, -3, -1, -1, -5, -5, -7, -7, -5, -5, -7, -7
  };
  int qam_q[64] = '{
    3, 1, 3, 1, 5, 7, 5, 7, 3, 1, 3, 1, 5, 7, 5, 7,
    -3, -1, -3, -1, -5, -7, -5, -7, -3, -1, -3, -1, -5, -7, -5, -7,
    3, 1, 3, 1, 5, 7, 5, 7, 3, 1, 3, 1, 5, 7, 5, 7,
    -3, -1, -3, -1, -5, -7, -5, -7, -3, -1, -3, -1, -5, -7, -5, -7
  };

  // bit b of a 64QAM index, b = 0 being the first bit
  function automatic bit qam_bit(input int index, input int b);
    return index[5-b];
  endfunction

  // noiseless y = h * x for one antenna, x of the standard's constellation
  function automatic void qam_sample(input int index, input int hr, input int hi,
                                     output int yr, output int yi);
    real xr;
    real xi;
    xr = real'(qam_i[index]) / $sqrt(42.0);
    xi = real'(qam_q[index]) / $sqrt(42.0);
    yr = int'(round_real(real'(hr) * xr - real'(hi) * xi));
    yi = int'(round_real(real'(hr) * xi + real'(hi) * xr));
  endfunction

  // LLR signs against the bits of a transmitted point
  function automatic void expect_bits(input logic [23:0] llrs, input int index, input string where);
    for (int b = 0; b < 6; b++) begin
      if (llr_of(llrs, b) == 0 || (llr_of(llrs, b) < 0) != qam_bit(index, b)) begin
        mismatch($sformatf("%s point %0d: LLRs %s", where, index, llr_text(llrs)));
        break;
      end
    end
  endfunction

  // frame structure
  task automatic check_rs_positions();
    // MBSFN RS at 15 kHz, 3GPP TS 36.211 section 6.10.2.2, counted in the
    // subframe (six symbols a slot): slot 0 l = 2, slot 1 l = 0 and l = 4
    int rs_symbol[3] = '{2, 6, 10};
    int rs_first[3][4] = '{'{0, 2, 4, 6}, '{1, 3, 5, 7}, '{0, 2, 4, 6}};
    int data_first[3][4] = '{'{1, 3, 5, 7}, '{0, 2, 4, 6}, '{1, 3, 5, 7}};
    int rs_per_symbol_6rb = 36;
    int dropped;

    for (int row = 0; row < 3; row++) begin
      for (int position = 0; position < 4; position++) begin
        if (model_is_data(rs_symbol[row], rs_first[row][position], 6, 1)) begin
          mismatch($sformatf("symbol %0d k %0d is an RS", rs_symbol[row], rs_first[row][position]));
        end
        if (!model_is_data(rs_symbol[row], data_first[row][position], 6, 1)) begin
          mismatch($sformatf("symbol %0d k %0d is data", rs_symbol[row], data_first[row][position]));
        end
      end
      dropped = 0;
      for (int k = 0; k < 72; k++) begin
        dropped += model_is_data(rs_symbol[row], k, 6, 1) ? 0 : 1;
      end
      if (dropped != rs_per_symbol_6rb) begin
        mismatch($sformatf("symbol %0d has %0d RS at 6 RB", rs_symbol[row], dropped));
      end
    end
    finish_check("rs_first_positions_6rb");
  endtask

  task automatic check_rs_pattern();
    int slot_of[3] = '{0, 1, 1};
    int l_of[3] = '{2, 0, 4};
    int n_rb_list[6] = '{6, 15, 25, 50, 75, 100};
    bit reference_signal[12][1200];
    int n_rb;
    int k;
    bit expected;

    for (int list_index = 0; list_index < 6; list_index++) begin
      n_rb = n_rb_list[list_index];
      for (int symbol = 0; symbol < 12; symbol++) begin
        for (int position = 0; position < 1200; position++) begin
          reference_signal[symbol][position] = 1'b0;
        end
      end
      for (int row = 0; row < 3; row++) begin
        for (int m = 0; m < 6 * n_rb; m++) begin
          k = (l_of[row] == 0) ? 2 * m + 1 : 2 * m;
          reference_signal[6*slot_of[row]+l_of[row]][k] = 1'b1;
        end
      end
      for (int non_mbsfn = 1; non_mbsfn <= 2; non_mbsfn++) begin
        for (int symbol = 0; symbol < 12; symbol++) begin
          for (int position = 0; position < 12 * n_rb; position++) begin
            expected = symbol >= non_mbsfn && !reference_signal[symbol][position];
            if (model_is_data(symbol, position, n_rb, non_mbsfn) != expected) begin
              mismatch($sformatf("%0d RB, %0d non-MBSFN: symbol %0d k %0d", n_rb, non_mbsfn, symbol,
                                 position));
            end
          end
          if (model_is_data(symbol, 12 * n_rb, n_rb, non_mbsfn)) begin
            mismatch($sformatf("%0d RB: k = 12 N_RB of symbol %0d is data", n_rb, symbol));
          end
        end
        if (model_is_data(12, 1, n_rb, non_mbsfn)) begin
          mismatch("symbol 12 is data");
        end
      end
    end
    finish_check("rs_pattern_all_bandwidths");
  endtask

  task automatic check_data_counts();
    int n_rb[4] = '{100, 100, 6, 6};
    int non_mbsfn[4] = '{1, 2, 1, 2};
    int expected[4] = '{11400, 10200, 684, 612};
    int count;
    for (int row = 0; row < 4; row++) begin
      count = model_data_per_subframe(n_rb[row], non_mbsfn[row]);
      if (count != expected[row]) begin
        mismatch($sformatf("%0d RB, %0d non-MBSFN: %0d data subcarriers", n_rb[row], non_mbsfn[row],
                           count));
      end
    end
    finish_check("data_per_subframe");
  endtask

  // Gold sequence against the recursions of 3GPP TS 36.211 section 7.2
  bit plain_x1[1600+6000+31];
  bit plain_x2[1600+6000+31];

  task automatic check_gold();
    int unsigned c_init_list[8];
    model_gold gold;
    logic [5:0] bits;
    bit plain_c;

    c_init_list[0] = 0;
    c_init_list[1] = 255 + 9 * 512;
    c_init_list[2] = 1;
    c_init_list[3] = model_c_init(4, 37);
    c_init_list[4] = 32'h7fff_ffff;
    for (int list_index = 5; list_index < 8; list_index++) begin
      c_init_list[list_index] = 32'(random64() & 64'h7fff_ffff);
    end

    for (int list_index = 0; list_index < 8; list_index++) begin
      for (int n = 0; n < 31; n++) begin
        plain_x1[n] = (n == 0);
        plain_x2[n] = c_init_list[list_index][n];
      end
      for (int n = 0; n + 31 < 1600 + 6000 + 31; n++) begin
        plain_x1[n+31] = plain_x1[n+3] ^ plain_x1[n];
        plain_x2[n+31] = plain_x2[n+3] ^ plain_x2[n+2] ^ plain_x2[n+1] ^ plain_x2[n];
      end

      gold = new(c_init_list[list_index]);
      for (int j = 0; j < 1000; j++) begin
        bits = gold.next6();
        for (int b = 0; b < 6; b++) begin
          plain_c = plain_x1[6*j+b+1600] ^ plain_x2[6*j+b+1600];
          if (bits[b] != plain_c) begin
            mismatch($sformatf("c_init %0d: c(%0d)", c_init_list[list_index], 6 * j + b));
          end
        end
      end
    end
    finish_check("gold_sequence");
  endtask

  task automatic check_c_init();
    if (model_c_init(9, 255) != 255 + 9 * 512) begin
      mismatch("subframe 9, area 255");
    end
    if (model_c_init(0, 0) != 0) begin
      mismatch("subframe 0, area 0");
    end
    if (model_c_init(3, 17) != 1553) begin
      mismatch("subframe 3, area 17");
    end
    finish_check("c_init");
  endtask

  // reciprocal
  task automatic check_recip_table();
    real ideal;
    if (model_recip_entry(0) != 65535) begin
      mismatch($sformatf("T[0] = %0d", model_recip_entry(0)));
    end
    if (model_recip_entry(256) != 32768) begin
      mismatch($sformatf("T[256] = %0d", model_recip_entry(256)));
    end
    for (int k = 1; k <= 256; k++) begin
      ideal = 16777216.0 / real'(256 + k);
      if (longint'(model_recip_entry(k)) != round_real(ideal)) begin
        mismatch($sformatf("T[%0d] = %0d against %f", k, model_recip_entry(k), ideal));
      end
      if (model_recip_entry(k) >= model_recip_entry(k - 1)) begin
        mismatch($sformatf("T[%0d] does not fall", k));
      end
    end
    finish_check("recip_table");
  endtask

  task automatic check_recip_spot();
    longint unsigned x_list[17] = '{
      1, 2, 3, 64'd1 << 25, (64'd1 << 26) - 1, 5, 7, 255, 257, 1000, 4097, 65535, 65537, 123456,
      1060921, 43648509, 66060291
    };
    int unsigned mant_list[17] = '{
      4095, 4095, 2731, 4095, 2048, 3277, 2341, 2056, 4080, 2097, 4095, 2048, 4095, 2174, 4048,
      3149, 2081
    };
    int unsigned exp_list[17] = '{0, 1, 1, 25, 25, 2, 2, 7, 8, 9, 12, 15, 16, 16, 20, 25, 25};
    int unsigned mant;
    int unsigned exp;
    for (int row = 0; row < 17; row++) begin
      model_recip(x_list[row], mant, exp);
      if (mant != mant_list[row] || exp != exp_list[row]) begin
        mismatch($sformatf("recip(%0d) = %0d, %0d", x_list[row], mant, exp));
      end
    end
    finish_check("recip_known_answers");
  endtask

  function automatic void recip_against_real(input longint unsigned x);
    int unsigned mant;
    int unsigned exp;
    real estimate;
    real error;
    model_recip(x, mant, exp);
    if (exp > 25 || (64'd1 << exp) > x || (64'd1 << (exp + 1)) <= x) begin
      mismatch($sformatf("recip(%0d): exponent %0d", x, exp));
    end
    estimate = real'(mant) / (2.0 ** real'(12 + exp));
    error = (estimate - 1.0 / real'(x)) * real'(x);
    if (error < 0.0) begin
      error = -error;
    end
    if (mant < 2048 || mant > 4095 || error >= 1.0 / 2048.0) begin
      mismatch($sformatf("recip(%0d) = %0d * 2^-%0d, relative error %g", x, mant, 12 + exp, error));
    end
  endfunction

  task automatic check_recip_accuracy();
    longint unsigned x;
    recip_against_real(1);
    recip_against_real(2);
    recip_against_real(3);
    recip_against_real(64'd1 << 25);
    recip_against_real((64'd1 << 26) - 1);

    // table segment boundaries at every exponent
    for (int k = 0; k <= 256; k++) begin
      for (int shift = 0; shift <= 17; shift++) begin
        x = 64'(256 + k) << shift;
        if (x < (64'd1 << 26)) begin
          recip_against_real(x);
          recip_against_real(x + 1);
          recip_against_real(x - 1);
        end
      end
    end
    finish_check("recip_boundaries");

    // every 17-bit normalized value, then random inputs
    for (longint unsigned top = 64'd1 << 16; top < (64'd1 << 17); top++) begin
      recip_against_real(top << 9);
      recip_against_real((top << 9) | 64'h1ff);
    end
    for (int n = 0; n < 100000; n++) begin
      x = (random64() >> random_range(38, 63)) | 64'd1;
      recip_against_real(x);
    end
    finish_check("recip_sweep");
  endtask

  // arithmetic extremes
  task automatic check_full_scale();
    logic [47:0] full;
    logic [47:0] zero;
    logic [47:0] plus;
    longint z_re;
    longint z_im;
    longint power;
    logic [23:0] llrs;
    longint distance[6];

    full = antennas(-2048, -2048, -2048, -2048);
    zero = '0;
    plus = antennas(2047, 2047, 2047, 2047);
    model_combine(full, full, full, full, z_re, z_im, power);
    if (z_re != (64'sd1 <<< 25) || z_im != 0 || power != (64'sd1 <<< 25)) begin
      mismatch($sformatf("z = %0d, %0dj, p = %0d", z_re, z_im, power));
    end
    finish_check("full_scale_combiner");

    // xhat = 1 (or -1), worked out from the formulas by hand
    if (model_llrs(full, full, full, full, 16'd0) != six_llrs(7, 0, -7, 7, -7, -7)) begin
      mismatch("y = h, noise 0");
    end
    model_llrs_detail(full, full, full, full, 16'd1, llrs, distance);
    if (llrs != six_llrs(7, 0, -7, 7, -7, -7) || distance[0] != 2200 || distance[2] != -468 ||
        distance[4] != -76 || distance[1] != 0 || distance[3] != 948 || distance[5] != -316) begin
      mismatch($sformatf("y = h, noise 1: LLRs %s", llr_text(llrs)));
    end
    if (model_llrs(full, full, full, full, 16'd65535) != six_llrs(3, 0, -1, 1, 0, 0)) begin
      mismatch("y = h, noise 65535");
    end
    if (model_llrs(plus, plus, full, full, 16'd65535) != six_llrs(-3, 0, -1, 1, 0, 0)) begin
      mismatch("y = -h, noise 65535");
    end
    model_llrs_detail(plus, zero, full, full, 16'd0, llrs, distance);
    for (int b = 0; b < 6; b++) begin
      if (llr_of(llrs, b) != ((distance[b] > 0) ? 7 : ((distance[b] < 0) ? -7 : 0))) begin
        mismatch($sformatf("y = 2047, h = -2048-2048j: LLRs %s", llr_text(llrs)));
      end
    end
    finish_check("full_scale_llrs");
  endtask

  // Noisy 64QAM points at -3 to 30 dB on one to four antennas. The expected
  // values come from the specification's formulas by known_answers.py, which
  // model/tests/run.sh runs against this file first.
  function automatic void known_llrs(input logic [47:0] y_re, input logic [47:0] y_im,
                                     input logic [47:0] h_re, input logic [47:0] h_im,
                                     input logic [15:0] noise_var, input logic [23:0] expected,
                                     input longint expected_distance[6]);
    logic [23:0] llrs;
    longint distance[6];
    model_llrs_detail(y_re, y_im, h_re, h_im, noise_var, llrs, distance);
    if (llrs != expected || distance != expected_distance) begin
      mismatch($sformatf("y %h %h, h %h %h, noise %0d: LLRs %s", y_re, y_im, h_re, h_im, noise_var,
                         llr_text(llrs)));
    end
  endfunction

  task automatic check_known_llrs();
    known_llrs(48'hffff26031ce8, 48'h074feff97f6f, 48'h000000000c0f, 48'h000000000e35, 16'd84, 24'hb77da7,
               '{1197, -178, -89, 574, 221, -132});
    known_llrs(48'h9ae292ea9654, 48'h041430af1e27, 48'h0001cec9bde5, 48'h000bd23d9c16, 16'd5621, 24'h00f04f,
               '{-544, 1768, 85, -408, 153, -85});
    known_llrs(48'hf96fed01403e, 48'hff1fee04ffff, 48'h000000f6e07a, 48'h000000f8e00b, 16'd14, 24'hfe46ef,
               '{-85, -195, 715, 495, -210, -100});
    known_llrs(48'h0c3d1f188ef3, 48'hf2a36de87f3a, 48'h000da82d5fb2, 48'h000d1d1c5ff8, 16'd730, 24'h0fe590,
               '{-39, -1680, 774, -276, -245, 8});
    known_llrs(48'h00dfec00dfc3, 48'hfeefd8fcf031, 48'h00001eff2025, 48'h00001900bfeb, 16'd3, 24'hfe2c09,
               '{-3630, 87, -1293, 609, -516, -174});
    known_llrs(48'h1f701addaef5, 48'hfb4f2bfeed58, 48'h000082ff7fd8, 48'h0000701a815c, 16'd323, 24'h00f05d,
               '{-1086, 1670, -109, -329, 144, -38});
    known_llrs(48'h00ffebffa062, 48'h005004ffa0bd, 48'h000000000f89, 48'h000000000064, 16'd7, 24'hd09392,
               '{286, -3332, 310, -1078, -8, -392});
    known_llrs(48'hfe7fdb05c00e, 48'h01003bf7ffa1, 48'h00000c05002f, 48'h000026f4af9b, 16'd29, 24'hf13f07,
               '{1332, 92, -167, 647, 110, -185});
    known_llrs(48'h00affa02cffc, 48'h00cfdb009ffd, 48'h000fe9fea00a, 48'h000009fd0012, 16'd1, 24'h21f27b,
               '{-552, 1266, 168, -126, 128, 170});
    known_llrs(48'hf17033f77fbc, 48'h001f8f01810f, 48'hffb08af66f7c, 48'hf6ff38feb06f, 16'd88, 24'h1100d4,
               '{960, -697, -49, 58, 222, 213});
    known_llrs(48'h001ff1012fc7, 48'h001fdf003020, 48'h000000000025, 48'h000000000fd4, 16'd3, 24'h001efa,
               '{-2000, -410, -488, 179, -116, 77});
    known_llrs(48'hfeb01efb0010, 48'hfbd015017f90, 48'h027fc5009035, 48'h02bffafdc01b, 16'd4, 24'hf1df99,
               '{-1359, -2026, -162, -431, 129, -70});
    known_llrs(48'hfeefe9fe5fda, 48'hff5fe8ff4022, 48'h000fe8ffb01c, 48'h00001600e027, 16'd1, 24'heea771,
               '{67, 2446, 751, -633, -228, -169});
    known_llrs(48'h010ffefdbffb, 48'h00601300200c, 48'h000ff7fd300d, 48'h00003402300d, 16'd1, 24'hf27337,
               '{570, 210, 171, 492, 133, -94});
    known_llrs(48'hfe0039dee3be, 48'he8624300f488, 48'h000000f6b218, 48'h000000fc320e, 16'd2845, 24'h0f0f03,
               '{2886, 65, -1161, 293, -510, -76});
    known_llrs(48'he4e7ff4c0f7b, 48'h5d712c0c93d7, 48'hbe411b00cd7e, 48'h47c39723f10b, 16'd6340, 24'h00f0d3,
               '{1179, -1586, -166, -339, 61, -56});
    known_llrs(48'hfc003504605c, 48'h012008ff2fe6, 48'h000fe8fd8fe7, 48'h00001a02402c, 16'd9, 24'h00ffcb,
               '{-2142, -1738, -601, -399, -183, -82});
    known_llrs(48'hfe7001fdb03e, 48'h012005ff8ff5, 48'h000000fed028, 48'h000000fe9019, 16'd1, 24'h00ed97,
               '{2004, -1575, -418, -233, -63, 59});
    known_llrs(48'he5aef129009d, 48'h0671b2011320, 48'h000e3008cf21, 48'h000166feb166, 16'd1220, 24'h000ff3,
               '{1792, -574, -496, 13, -148, 187});
    known_llrs(48'h31eda8f3713a, 48'h05ffdae0e1fa, 48'hf68059050f4f, 48'h0a6feb041f49, 16'd610, 24'h0ffedb,
               '{-4124, -2248, -1770, -832, -812, -343});
    known_llrs(48'h0f51fd0d5274, 48'h06c20b2a9e96, 48'h000482fe3435, 48'h000bc3d6ab50, 16'd1502, 24'h0e3631,
               '{116, 283, 656, 322, -180, -13});
    known_llrs(48'h0f4dff22f05a, 48'hdc5239bc02f3, 48'h0000002bd0fb, 48'h000000ec3198, 16'd1386, 24'h0f0ef5,
               '{2390, -533, -753, 65, -266, 156});
    known_llrs(48'hfcbfe7033ff4, 48'h02d00dfebfd3, 48'hfc6ff202a008, 48'h01a00fff9fd6, 16'd1, 24'h0d69a7,
               '{2512, -297, -644, 324, -169, -9});
    known_llrs(48'hf2b15e1eedda, 48'hf4edcbe8ca89, 48'h000000000f88, 48'h000000000e3b, 16'd1284, 24'h0f0e04,
               '{4466, -177, -1979, 102, -926, 25});

    // points chosen for the rounding of G, which shows in the LLRs of all but the second and the last
    known_llrs(48'h1c2fe34c54e2, 48'hfdb1dec6b0b5, 48'h000121b5fda4, 48'h000f2afeed46, 16'd284, 24'h2eb979,
               '{-2194, 1584, -483, -221, -88, 86});
    known_llrs(48'hfbf044ff6181, 48'hfc1048fbe03d, 48'h00000000018d, 48'h000000000157, 16'd40, 24'h154097,
               '{954, -469, -13, 223, 292, 82});
    known_llrs(48'hfef003fc4171, 48'h01afc50513d3, 48'h000000000eba, 48'h0000000002f4, 16'd29, 24'h319997,
               '{1839, -1743, -300, -268, 13, 45});
    known_llrs(48'h0660a302d0eb, 48'h12a0cdeeed90, 48'h448111d39cc6, 48'he93f430adf1c, 16'd206, 24'h49677f,
               '{-45, 582, 840, 174, -265, 136});
    known_llrs(48'h012fdc032069, 48'h009002f73fa0, 48'h000000083089, 48'h000000fbafef, 16'd3, 24'h75fa97,
               '{1449, -1002, -173, -24, 137, 286});
    known_llrs(48'hfe9004f97fa0, 48'hfe7fd1faeee8, 48'h000000000f5a, 48'h000000000fef, 16'd24, 24'he1b074,
               '{1095, 3850, -106, -1407, 153, -574});
    finish_check("llr_known_answers");
  endtask

  // One point on antenna 0 with h = 1024: I = +7, Q = +1 at SINR 6 (the specification's example,
  // XI = 948 with T2 = 271), and I = +1, Q = +1 at SINR 20, where b2 and b3 saturate
  task automatic check_demapper_points();
    known_llrs(antennas(1106, 0, 0, 0), antennas(158, 0, 0, 0), antennas(1024, 0, 0, 0), '0, 16'd683,
               24'hff2e17, '{2166, 135, -541, 543, -135, -136});
    known_llrs(antennas(158, 0, 0, 0), antennas(158, 0, 0, 0), antennas(1024, 0, 0, 0), '0, 16'd205,
               24'hee7722, '{150, 150, 603, 603, -151, -151});
    finish_check("llr_outer_and_inner_points");
  endtask

  task automatic check_zero_noise();
    logic [23:0] llrs;
    longint distance[6];
    int expected;
    for (int n = 0; n < 5000; n++) begin
      model_llrs_detail(random_antennas(), random_antennas(), random_antennas(), random_antennas(),
                        16'd0, llrs, distance);
      for (int b = 0; b < 6; b++) begin
        expected = (distance[b] > 0) ? 7 : ((distance[b] < 0) ? -7 : 0);
        if (llr_of(llrs, b) != expected) begin
          mismatch($sformatf("LLR %0d is %0d, distance %0d", b, llr_of(llrs, b), distance[b]));
        end
      end
    end

    // h = y = v on one antenna puts mu at or past 1 with no noise
    for (int v = 1000; v <= 1100; v++) begin
      for (int noise = 0; noise <= 3; noise++) begin
        llrs = model_llrs(antennas(v, 0, 0, 0), '0, antennas(v, 0, 0, 0), '0, 16'(noise));
        if (llrs != six_llrs(7, 0, -7, 7, -7, -7)) begin
          mismatch($sformatf("h = y = %0d, noise %0d: LLRs %s", v, noise, llr_text(llrs)));
        end
      end
    end
    finish_check("zero_noise");
  endtask

  task automatic check_zero_d();
    logic [23:0] llrs;
    longint distance[6];
    bit nonzero;
    for (int n = 0; n < 1000; n++) begin
      model_llrs_detail(random_antennas(), random_antennas(), '0, '0, 16'(n % 2 == 0 ? 0 : n), llrs,
                        distance);
      nonzero = 1'b0;
      for (int b = 0; b < 6; b++) begin
        nonzero |= distance[b] != 0;
      end
      if (llrs != 0 || nonzero) begin
        mismatch($sformatf("no channel, noise %0d: LLRs %s", n % 2 == 0 ? 0 : n, llr_text(llrs)));
      end
    end
    finish_check("d_zero_and_no_channel");
  endtask

  task automatic check_sinr_sweep();
    int amplitude = 1890;
    longint power;
    int noise;
    int yr;
    int yi;
    int previous[6];
    logic [23:0] llrs;
    for (int index = 0; index < 64; index++) begin
      qam_sample(index, amplitude, 0, yr, yi);
      power = longint'(amplitude) * amplitude;
      for (int b = 0; b < 6; b++) begin
        previous[b] = 0;
      end
      for (int step = 0; step <= 42; step++) begin
        noise = int'(round_real(real'(power) / 256.0 / (10.0 ** (real'(step) / 10.0))));
        if (noise < 1) begin
          noise = 1;
        end
        llrs = model_llrs(antennas(yr, random_range(-2048, 2047), 0, 0),
                          antennas(yi, random_range(-2048, 2047), 0, 0), antennas(amplitude, 0, 0, 0),
                          '0, 16'(noise));
        for (int b = 0; b < 6; b++) begin
          if (llr_of(llrs, b) != 0 && (llr_of(llrs, b) < 0) != qam_bit(index, b)) begin
            mismatch($sformatf("point %0d, %0d dB: LLRs %s", index, step, llr_text(llrs)));
          end
          if ((llr_of(llrs, b) < 0 ? -llr_of(llrs, b) : llr_of(llrs, b)) < previous[b]) begin
            mismatch($sformatf("point %0d, %0d dB: LLR %0d shrinks", index, step, b));
          end
          previous[b] = llr_of(llrs, b) < 0 ? -llr_of(llrs, b) : llr_of(llrs, b);
          if (step >= 40 && previous[b] != 7) begin
            mismatch($sformatf("point %0d, %0d dB: LLRs %s", index, step, llr_text(llrs)));
          end
        end
      end
    end
    finish_check("sinr_sweep_0_to_41_db");
  endtask

  // Max-log against floating point, over the 64 points of the standard's mapping in the plane
  real gaussian_spare = 0.0;
  bit  gaussian_held = 1'b0;

  function automatic real random_unit();
    return (real'(random64() >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  function automatic real gaussian();
    real radius;
    real angle;
    if (gaussian_held) begin
      gaussian_held = 1'b0;
      return gaussian_spare;
    end
    radius = $sqrt(-2.0 * $ln(random_unit()));
    angle = 6.283185307179586 * random_unit();
    gaussian_spare = radius * $sin(angle);
    gaussian_held = 1'b1;
    return radius * $cos(angle);
  endfunction

  function automatic int clamp_sample(input real value);
    longint rounded;
    rounded = round_real(value);
    return int'(rounded > 2047 ? 2047 : (rounded < -2048 ? -2048 : rounded));
  endfunction

  // The MMSE output is mu * x plus noise of variance mu * (1 - mu), so a bit's LLR is the
  // squared distance to the nearest point mu * x with the bit at 1, less that with the bit at 0,
  // over mu * (1 - mu), rounded half away from zero and saturated to +-7.
  function automatic void float_llrs(input int yr[4], input int yi[4], input int hr[4], input int hi[4],
                                     input int noise, output int llrs[6]);
    real power;
    real z_re;
    real z_im;
    real mu;
    real x_re;
    real x_im;
    real distance;
    real nearest[6][2];
    real llr;
    power = 0.0;
    z_re = 0.0;
    z_im = 0.0;
    for (int a = 0; a < 4; a++) begin
      power += real'(hr[a]) * real'(hr[a]) + real'(hi[a]) * real'(hi[a]);
      z_re += real'(hr[a]) * real'(yr[a]) + real'(hi[a]) * real'(yi[a]);
      z_im += real'(hr[a]) * real'(yi[a]) - real'(hi[a]) * real'(yr[a]);
    end
    mu = power / (power + 256.0 * real'(noise));
    x_re = z_re / (power + 256.0 * real'(noise));
    x_im = z_im / (power + 256.0 * real'(noise));
    for (int b = 0; b < 6; b++) begin
      nearest[b][0] = 1.0e30;
      nearest[b][1] = 1.0e30;
    end
    for (int index = 0; index < 64; index++) begin
      distance = (x_re - mu * real'(qam_i[index]) / $sqrt(42.0)) ** 2
                 + (x_im - mu * real'(qam_q[index]) / $sqrt(42.0)) ** 2;
      for (int b = 0; b < 6; b++) begin
        if (distance < nearest[b][qam_bit(index, b)]) begin
          nearest[b][qam_bit(index, b)] = distance;
        end
      end
    end
    for (int b = 0; b < 6; b++) begin
      llr = (nearest[b][1] - nearest[b][0]) / (mu * (1.0 - mu));
      llrs[b] = int'(round_real(llr > 7.0 ? 7.0 : (llr < -7.0 ? -7.0 : llr)));
    end
  endfunction

  // Random points through four antennas of up to 600 per component at 4 to 20 dB. With the
  // max-log terms the fixed point stays within about a tenth of a unit of the float LLR before
  // rounding, so the two rounded values can differ by one at most, and no LLR may be more than one
  // unit off. The linear terms put about 7% of the LLRs past that.
  localparam int MAXLOG_POINTS = 20000;
  localparam int MAXLOG_FAR_LIMIT = 0;

  task automatic check_maxlog_float();
    int hr[4];
    int hi[4];
    int yr[4];
    int yi[4];
    int index;
    longint power;
    real sinr_db;
    int noise;
    real sigma;
    real x_re;
    real x_im;
    logic [23:0] llrs;
    int expected[6];
    int difference;
    int one_off;
    int far;
    int worst;
    one_off = 0;
    far = 0;
    worst = 0;
    for (int n = 0; n < MAXLOG_POINTS; n++) begin
      power = 0;
      for (int a = 0; a < 4; a++) begin
        hr[a] = random_range(-600, 600);
        hi[a] = random_range(-600, 600);
        power += longint'(hr[a]) * hr[a] + longint'(hi[a]) * hi[a];
      end
      if (power == 0) begin
        continue;
      end
      sinr_db = 4.0 + 16.0 * random_unit();
      noise = int'(round_real(real'(power) / 256.0 / (10.0 ** (sinr_db / 10.0))));
      noise = noise < 1 ? 1 : noise;
      sigma = $sqrt(128.0 * real'(noise));
      index = random_range(0, 63);
      x_re = real'(qam_i[index]) / $sqrt(42.0);
      x_im = real'(qam_q[index]) / $sqrt(42.0);
      for (int a = 0; a < 4; a++) begin
        yr[a] = clamp_sample(real'(hr[a]) * x_re - real'(hi[a]) * x_im + sigma * gaussian());
        yi[a] = clamp_sample(real'(hr[a]) * x_im + real'(hi[a]) * x_re + sigma * gaussian());
      end
      llrs = model_llrs(antennas(yr[0], yr[1], yr[2], yr[3]), antennas(yi[0], yi[1], yi[2], yi[3]),
                        antennas(hr[0], hr[1], hr[2], hr[3]), antennas(hi[0], hi[1], hi[2], hi[3]), 16'(noise));
      float_llrs(yr, yi, hr, hi, noise, expected);
      for (int b = 0; b < 6; b++) begin
        difference = llr_of(llrs, b) - expected[b];
        difference = difference < 0 ? -difference : difference;
        worst = difference > worst ? difference : worst;
        if (difference == 1) begin
          one_off++;
        end else if (difference > 1) begin
          far++;
          if (far <= 4) begin
            $display("  %0.1f dB, point %0d, noise %0d: LLRs %s, float max-log %0d %0d %0d %0d %0d %0d",
                     sinr_db, index, noise, llr_text(llrs), expected[0], expected[1], expected[2],
                     expected[3], expected[4], expected[5]);
          end
        end
      end
    end
    $display("  %0d LLRs: %0d one unit off, %0d more than one unit off, worst %0d", 6 * MAXLOG_POINTS,
             one_off, far, worst);
    if (far > MAXLOG_FAR_LIMIT) begin
      mismatch($sformatf("%0d LLRs more than one unit off the float max-log, at most %0d allowed", far,
                         MAXLOG_FAR_LIMIT));
    end
    finish_check("maxlog_float");
  endtask

  // signs
  task automatic check_sign_random();
    logic [23:0] llrs;
    longint distance[6];
    int llr;
    for (int n = 0; n < 20000; n++) begin
      model_llrs_detail(random_levels(), random_levels(), random_levels(), random_levels(),
                        16'(random64() >> random_range(48, 63)), llrs, distance);
      for (int b = 0; b < 6; b++) begin
        llr = llr_of(llrs, b);
        if (llr < -7 || (llr > 0 && distance[b] <= 0) || (llr < 0 && distance[b] >= 0)) begin
          mismatch($sformatf("LLR %0d is %0d, distance %0d", b, llr, distance[b]));
        end
      end
    end
    finish_check("llr_sign_random");
  endtask

  task automatic check_hard_decision();
    int hr[4];
    int hi[4];
    int yr[4];
    int yi[4];
    int active;
    longint power;
    logic [23:0] llrs;
    for (int trial = 0; trial < 200; trial++) begin
      // channels of 30 dB or more at noise 1
      do begin
        active = random_range(1, 4);
        power = 0;
        for (int a = 0; a < 4; a++) begin
          hr[a] = (a < active) ? random_range(-900, 900) : 0;
          hi[a] = (a < active) ? random_range(-900, 900) : 0;
          power += longint'(hr[a]) * hr[a] + longint'(hi[a]) * hi[a];
        end
      end while (power < (64'sd1 <<< 18));

      for (int index = 0; index < 64; index++) begin
        for (int a = 0; a < 4; a++) begin
          qam_sample(index, hr[a], hi[a], yr[a], yi[a]);
        end
        for (int noise = 0; noise <= 1; noise++) begin
          llrs = model_llrs(antennas(yr[0], yr[1], yr[2], yr[3]), antennas(yi[0], yi[1], yi[2], yi[3]),
                            antennas(hr[0], hr[1], hr[2], hr[3]), antennas(hi[0], hi[1], hi[2], hi[3]),
                            16'(noise));
          expect_bits(llrs, index, $sformatf("trial %0d, noise %0d,", trial, noise));
        end
      end
    end
    finish_check("hard_decision_noiseless");
  endtask

  // descrambler and word format
  task automatic check_descramble();
    if (model_descramble(six_llrs(1, -2, 3, -4, 5, -6), 6'b101010) != six_llrs(1, 2, 3, 4, 5, 6)) begin
      mismatch("odd LLRs negated");
    end
    if (model_descramble(six_llrs(7, -7, 0, 7, -7, 0), 6'b111111) != six_llrs(-7, 7, 0, -7, 7, 0)) begin
      mismatch("all negated");
    end
    if (model_descramble(six_llrs(7, -7, 0, 1, -1, 2), 6'b000000) != six_llrs(7, -7, 0, 1, -1, 2)) begin
      mismatch("none negated");
    end
    finish_check("descramble");
  endtask

  task automatic check_word_format();
    logic [23:0] slots[5];
    logic [127:0] expected;
    slots[0] = 24'h123456;
    slots[1] = 24'hfedcba;
    slots[2] = 24'h0f0f0f;
    slots[3] = 24'hffffff;
    slots[4] = 24'haaaaaa;
    expected = {4'd9, 1'b1, 3'd3, 48'h0, 24'h0f0f0f, 24'hfedcba, 24'h123456};
    if (model_word(slots, 3, 1'b1, 9) != expected) begin
      mismatch($sformatf("three subcarriers: %h", model_word(slots, 3, 1'b1, 9)));
    end
    expected = {4'd0, 1'b0, 3'd5, 24'haaaaaa, 24'hffffff, 24'h0f0f0f, 24'hfedcba, 24'h123456};
    if (model_word(slots, 5, 1'b0, 0) != expected) begin
      mismatch($sformatf("five subcarriers: %h", model_word(slots, 5, 1'b0, 0)));
    end
    finish_check("word_format");
  endtask

  // stream: beats of one symbol, and the subcarriers they should give
  logic [23:0] expected_subcarriers[$];

  task automatic send_symbol(input model_stream stream, input int symbol, input int subframe,
                             input int n_rb, input int non_mbsfn, input int beats,
                             input model_gold gold);
    logic [15:0] noise;
    logic [47:0] y_re;
    logic [47:0] y_im;
    logic [47:0] h_re;
    logic [47:0] h_im;
    noise = 16'(random64() >> random_range(48, 63));
    for (int k = 0; k < beats; k++) begin
      y_re = random_antennas();
      y_im = random_antennas();
      h_re = random_antennas();
      h_im = random_antennas();
      stream.beat(k == 0, symbol, subframe, (k == 0) ? noise : 16'(random64()), y_re, y_im, h_re, h_im);
      if (gold != null) begin
        if (model_is_data(symbol, k, n_rb, non_mbsfn)) begin
          expected_subcarriers.push_back(model_descramble(model_llrs(y_re, y_im, h_re, h_im, noise),
                                                          gold.next6()));
        end
      end
    end
  endtask

  task automatic send_extra_beats(input model_stream stream, input int beats);
    for (int k = 0; k < beats; k++) begin
      stream.beat(1'b0, 0, 0, '0, random_antennas(), random_antennas(), random_antennas(),
                  random_antennas());
    end
  endtask

  // c_init by the standard's formula, kept apart from the model's own
  function automatic model_gold gold_for(input int subframe, input int area_id);
    model_gold gold;
    int unsigned c_init;
    c_init = 32'(subframe * 512 + area_id);
    gold = new(c_init);
    return gold;
  endfunction

  task automatic send_subframe(input model_stream stream, input int subframe, input int n_rb,
                               input int non_mbsfn, input int area_id);
    model_gold gold;
    gold = gold_for(subframe, area_id);
    for (int symbol = 0; symbol < 12; symbol++) begin
      send_symbol(stream, symbol, subframe, n_rb, non_mbsfn, 12 * n_rb, gold);
    end
  endtask

  // Compare the words from first_word on with the expected subcarriers of
  // one subframe, packed five to a word, and clear the expectation.
  function automatic void expect_words(input model_stream stream, input int first_word,
                                       input int subframe, input string where);
    int count;
    int words;
    logic [127:0] word;
    count = expected_subcarriers.size();
    words = (count + 4) / 5;
    if (stream.words.size() < first_word + words) begin
      mismatch($sformatf("%s: %0d words, %0d expected", where, stream.words.size(), first_word + words));
      expected_subcarriers.delete();
      return;
    end
    for (int w = 0; w < words; w++) begin
      word = stream.words[first_word+w];
      if (int'(word[122:120]) != ((w == words - 1) ? count - 5 * w : 5) || word[123] != (w == 0) ||
          int'(word[127:124]) != subframe) begin
        mismatch($sformatf("%s: word %0d tag %h", where, w, word[127:120]));
      end
      for (int s = 0; s < 5; s++) begin
        if (word[24*s+:24] != ((5 * w + s < count) ? expected_subcarriers[5*w+s] : 24'h0)) begin
          mismatch($sformatf("%s: word %0d slot %0d", where, w, s));
        end
      end
    end
    expected_subcarriers.delete();
  endfunction

  function automatic void expect_events(input model_stream stream, input int short_symbols,
                                        input int long_symbols, input int index_errors,
                                        input string where);
    if (stream.short_symbols != short_symbols || stream.long_symbols != long_symbols ||
        stream.index_errors != index_errors) begin
      mismatch($sformatf("%s: %0d short, %0d long, %0d index", where, stream.short_symbols,
                         stream.long_symbols, stream.index_errors));
    end
  endfunction

  task automatic check_stream_subframe();
    model_stream stream;
    int area_list[2] = '{17, 255};
    int words_expected[2] = '{137, 123};
    for (int non_mbsfn = 1; non_mbsfn <= 2; non_mbsfn++) begin
      stream = new(6, non_mbsfn, area_list[non_mbsfn-1]);
      send_subframe(stream, 7, 6, non_mbsfn, area_list[non_mbsfn-1]);
      if (stream.words.size() != words_expected[non_mbsfn-1] ||
          stream.data_subcarriers != ((non_mbsfn == 1) ? 684 : 612)) begin
        mismatch($sformatf("%0d non-MBSFN: %0d words, %0d subcarriers", non_mbsfn, stream.words.size(),
                           stream.data_subcarriers));
      end
      expect_words(stream, 0, 7, $sformatf("%0d non-MBSFN", non_mbsfn));
      expect_events(stream, 0, 0, 0, $sformatf("%0d non-MBSFN", non_mbsfn));
    end
    finish_check("stream_subframe_6rb");
  endtask

  task automatic check_stream_sequence();
    model_stream stream;
    model_gold gold;
    logic [23:0] partial[$];

    // tail of an earlier subframe, discarded, then two subframes
    stream = new(6, 2, 200);
    send_extra_beats(stream, 20);
    for (int symbol = 8; symbol < 12; symbol++) begin
      send_symbol(stream, symbol, 2, 6, 2, 72, null);
    end
    send_symbol(stream, 0, 11, 6, 2, 72, null);
    if (stream.words.size() != 0 || stream.data_subcarriers != 0) begin
      mismatch("words before a subframe start");
    end
    send_subframe(stream, 3, 6, 2, 200);
    expect_words(stream, 0, 3, "first subframe");
    send_subframe(stream, 4, 6, 2, 200);
    expect_words(stream, 123, 4, "second subframe");
    if (stream.words.size() != 246) begin
      mismatch($sformatf("%0d words", stream.words.size()));
    end
    expect_events(stream, 0, 0, 0, "discard");
    finish_check("stream_discard_then_two_subframes");

    // partial subframe, whose open word the next subframe start closes
    stream = new(6, 1, 9);
    gold = gold_for(0, 9);
    for (int symbol = 0; symbol < 6; symbol++) begin
      send_symbol(stream, symbol, 0, 6, 1, 72, gold);
    end
    if (stream.words.size() != 64 || expected_subcarriers.size() != 324) begin
      mismatch($sformatf("partial subframe: %0d words", stream.words.size()));
    end
    partial = expected_subcarriers;
    expected_subcarriers.delete();
    send_subframe(stream, 1, 6, 1, 9);
    expect_words(stream, 65, 1, "next subframe");
    expected_subcarriers = partial;
    expect_words(stream, 0, 0, "partial subframe");
    if (stream.words.size() != 65 + 137) begin
      mismatch($sformatf("%0d words", stream.words.size()));
    end
    expect_events(stream, 0, 0, 0, "partial subframe");
    finish_check("stream_open_word_at_subframe_start");
  endtask

  task automatic check_stream_errors();
    model_stream stream;
    model_gold gold;
    stream = new(6, 1, 5);
    gold = gold_for(2, 5);
    for (int symbol = 0; symbol < 3; symbol++) begin
      send_symbol(stream, symbol, 2, 6, 1, 72, gold);
    end
    send_symbol(stream, 3, 2, 6, 1, 30, gold);
    send_symbol(stream, 4, 2, 6, 1, 72, gold);
    send_extra_beats(stream, 3);
    send_symbol(stream, 5, 12, 6, 1, 72, null);
    send_symbol(stream, 13, 2, 6, 1, 72, null);
    for (int symbol = 6; symbol < 8; symbol++) begin
      send_symbol(stream, symbol, 2, 6, 1, 72, gold);
    end
    send_symbol(stream, 8, 2, 6, 1, 71, gold);
    for (int symbol = 9; symbol < 12; symbol++) begin
      send_symbol(stream, symbol, 2, 6, 1, 72, gold);
    end
    if (stream.data_subcarriers != 684 - 42 - 72 - 1) begin
      mismatch($sformatf("%0d data subcarriers", stream.data_subcarriers));
    end
    expect_words(stream, 0, 2, "errors");
    expect_events(stream, 2, 3, 2, "errors");
    finish_check("stream_short_long_index");
  endtask

  task automatic check_stream_stop_restart();
    model_stream stream;
    model_gold gold;
    int words_before;

    // enable falls in symbol 4 and rises in symbol 7
    stream = new(6, 1, 1);
    gold = gold_for(5, 1);
    for (int symbol = 0; symbol < 4; symbol++) begin
      send_symbol(stream, symbol, 5, 6, 1, 72, gold);
    end
    send_symbol(stream, 4, 5, 6, 1, 11, gold);
    stream.stop();
    expect_words(stream, 0, 5, "stop");
    words_before = stream.words.size();
    if (words_before != (2 * 72 + 36 + 11 + 4) / 5) begin
      mismatch($sformatf("%0d words after stop", words_before));
    end
    stream.restart(6, 2, 3);
    send_extra_beats(stream, 5);
    for (int symbol = 7; symbol < 12; symbol++) begin
      send_symbol(stream, symbol, 5, 6, 2, 72, null);
    end
    send_subframe(stream, 6, 6, 2, 3);
    expect_words(stream, words_before, 6, "after enable rise");
    expect_events(stream, 0, 0, 0, "enable");

    // short first symbol, then a core reset with two subcarriers in the open word
    stream = new(6, 1, 77);
    gold = gold_for(8, 77);
    send_symbol(stream, 0, 8, 6, 1, 4, null);
    send_symbol(stream, 0, 8, 6, 1, 4, null);
    if (stream.short_symbols != 1) begin
      mismatch("short symbol 0 not counted");
    end
    stream.restart(6, 1, 77);
    send_symbol(stream, 0, 8, 6, 1, 72, null);
    send_symbol(stream, 1, 8, 6, 1, 7, gold);
    if (stream.words.size() != 1) begin
      mismatch($sformatf("%0d words before the reset", stream.words.size()));
    end
    stream.restart(6, 1, 77);
    expected_subcarriers = expected_subcarriers[0:4];
    expect_words(stream, 0, 8, "before reset");
    send_subframe(stream, 9, 6, 1, 77);
    expect_words(stream, 1, 9, "after reset");
    if (stream.words.size() != 1 + 137) begin
      mismatch($sformatf("%0d words after the reset", stream.words.size()));
    end
    finish_check("stream_stop_and_restart");
  endtask

  initial begin
    check_rs_positions();
    check_rs_pattern();
    check_data_counts();
    check_gold();
    check_c_init();
    check_recip_table();
    check_recip_spot();
    check_recip_accuracy();
    check_full_scale();
    check_known_llrs();
    check_demapper_points();
    check_zero_noise();
    check_zero_d();
    check_sinr_sweep();
    check_sign_random();
    check_hard_decision();
    check_descramble();
    check_word_format();
    check_stream_subframe();
    check_stream_sequence();
    check_stream_errors();
    check_stream_stop_restart();
    check_maxlog_float();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "model checks failed");
    end
    $finish;
  end

endmodule
