// Sum of squares of signed words, left in carry-save form.
// A square needs each cross product x[i]*x[j] only once, at twice its weight,
// so the bit matrix is half that of a multiplier. Row i holds x[i] on the
// diagonal and x[i]*x[j] for j > i, and row i shares a word with row i + HALF,
// which starts above it. The rows of all terms are reduced to OUTPUT_ROWS
// words whose total is exact modulo 2^WIDTH.
module tambour_squarer #(
  parameter int TERMS = 1,
  parameter int INPUT_WIDTH = 12,
  parameter int OUTPUT_ROWS = 2,
  parameter int WIDTH = 24
) (
  input  logic [TERMS-1:0][INPUT_WIDTH-1:0] x,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0] partial
);

  localparam int N = INPUT_WIDTH;
  localparam int HALF = N / 2 + 1;
  localparam int WIDE = 2 * N > WIDTH ? 2 * N : WIDTH;
  localparam int ROWS = TERMS * HALF + 1;

  // Cross products with the sign bit weigh -2^(i+N). They are stored inverted,
  // which adds 2^(i+N) each, and the correction row takes these away again.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDE-1:0] total;
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int i = 0; i < N - 1; i++) begin
        total = total - (WIDE'(1) << (i + N));
      end
    end
    return total[WIDTH-1:0];
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [N-1:0][WIDE-1:0] row_bits;

    for (genvar i = 0; i < N; i++) begin : g_row
      logic [N-1:0] pairs;

      for (genvar j = 0; j < N; j++) begin : g_cross
        if (j <= i) begin : g_none
          assign pairs[j] = 1'b0;
        end else if (j == N - 1) begin : g_sign
          assign pairs[j] = !(x[term][i] & x[term][j]);
        end else begin : g_plain
          assign pairs[j] = x[term][i] & x[term][j];
        end
      end

      // x[i]*x[j] for j > i sits at weight i+j+1
      assign row_bits[i] = (WIDE'(x[term][i]) << (2 * i)) | (WIDE'(pairs) << (i + 1));
    end

    for (genvar i = 0; i < HALF; i++) begin : g_pack
      if (i + HALF < N) begin : g_pair
        assign rows[term*HALF+i] = WIDTH'(row_bits[i] | row_bits[i + HALF]);
      end else begin : g_single
        assign rows[term*HALF+i] = WIDTH'(row_bits[i]);
      end
    end
  end

  assign rows[ROWS-1] = sign_correction();

  tambour_compressor #(
    .ROWS     (ROWS),
    .OUT_ROWS (OUTPUT_ROWS),
    .WIDTH    (WIDTH)
  ) u_compressor (
    .rows    (rows),
    .reduced (partial)
  );

endmodule
