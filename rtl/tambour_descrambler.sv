// Descrambler with the Gold sequence of 3GPP TS 36.211, section 7.2.
// Both generators are kept 1600 steps ahead, as the sequence's offset, in
// 31-bit windows whose low six bits are the scrambling bits of the current
// subcarrier. At each subframe start x1 restarts from a constant and x2 from
// a GF(2) matrix times c_init, formed from the subframe number that travels
// with the subframe's first data subcarrier. Each subcarrier negates its LLRs
// where the bit is 1 and advances both windows by six steps.
module tambour_descrambler
  import tambour_pmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  cfg_area_id,
  input  logic        in_valid,
  input  logic [23:0] in_llr,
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

  localparam int OFFSET = 1600;
  localparam int STATE_BITS = 31;
  localparam int INIT_BITS = 13;

  typedef logic [STATE_BITS-1:0] state_t;

  // generators, bit i of a window is x(n + i)
  function automatic state_t x1_step(state_t window);
    return {window[3] ^ window[0], window[STATE_BITS-1:1]};
  endfunction

  function automatic state_t x2_step(state_t window);
    return {window[3] ^ window[2] ^ window[1] ^ window[0], window[STATE_BITS-1:1]};
  endfunction

  function automatic state_t x1_start_window();
    state_t window;
    window = state_t'(1);
    for (int n = 0; n < OFFSET; n++) begin
      window = x1_step(window);
    end
    return window;
  endfunction

  // column k is x2 after the offset, started from c_init = 2^k
  function automatic logic [INIT_BITS-1:0][STATE_BITS-1:0] x2_start_matrix();
    logic [INIT_BITS-1:0][STATE_BITS-1:0] matrix;
    state_t window;
    for (int k = 0; k < INIT_BITS; k++) begin
      window = state_t'(1) << k;
      for (int n = 0; n < OFFSET; n++) begin
        window = x2_step(window);
      end
      matrix[k] = window;
    end
    return matrix;
  endfunction

  localparam state_t X1_START = x1_start_window();
  localparam logic [INIT_BITS-1:0][STATE_BITS-1:0] X2_START = x2_start_matrix();

  logic [INIT_BITS-1:0] c_init;
  state_t               x2_start;
  state_t               x1_window;
  state_t               x2_window;
  state_t               x1_current;
  state_t               x2_current;
  state_t               x1_advanced;
  state_t               x2_advanced;
  logic [5:0]           scramble;
  logic [23:0]          llr_next;
  logic                 data_clk;

  // x2 start state of the subframe that starts with this subcarrier
  // The subframe number comes with the subcarrier rather than ahead of it, so
  // that a second subframe start soon after the first cannot replace the
  // first one's seed before its first data subcarrier gets here.
  assign c_init = {in_subframe, 1'b0, cfg_area_id};

  always_comb begin
    x2_start = '0;
    for (int k = 0; k < INIT_BITS; k++) begin
      x2_start = x2_start ^ ({STATE_BITS{c_init[k]}} & X2_START[k]);
    end
  end

  // windows for this subcarrier and six steps on
  assign x1_current = in_sf_start ? X1_START : x1_window;
  assign x2_current = in_sf_start ? x2_start : x2_window;

  always_comb begin
    x1_advanced = x1_current;
    x2_advanced = x2_current;
    for (int step = 0; step < LLRS_PER_SUBCARRIER; step++) begin
      x1_advanced = x1_step(x1_advanced);
      x2_advanced = x2_step(x2_advanced);
    end
  end

  // LLR b is negated where c(6j + b) is 1
  assign scramble = x1_current[5:0] ^ x2_current[5:0];

  always_comb begin
    for (int b = 0; b < LLRS_PER_SUBCARRIER; b++) begin
      llr_next[LLR_BITS*b +: LLR_BITS] = scramble[b] ? -in_llr[LLR_BITS*b +: LLR_BITS] : in_llr[LLR_BITS*b +: LLR_BITS];
    end
  end

  tambour_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    x1_window <= x1_advanced;
    x2_window <= x2_advanced;
    out_llr <= llr_next;
    out_subframe <= in_subframe;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sf_start <= 1'b0;
      out_sf_last <= 1'b0;
      out_flush <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_sf_start <= in_sf_start;
      out_sf_last <= in_sf_last;
      out_flush <= in_flush;
    end
  end

endmodule
