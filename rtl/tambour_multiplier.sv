// Radix-4 Booth multiplier that stops at carry-save form.
// Each product a*b, negated where asked, is recoded into Booth digits of b, and
// the partial-product rows of all products are reduced together with one addend
// to OUTPUT_ROWS words. Their total is exact modulo 2^WIDTH, and the final
// carry-propagate add is left to the next pipeline stage.
module tambour_multiplier #(
  parameter int PRODUCTS = 1,
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int OUTPUT_ROWS = 2,
  parameter int WIDTH = 24
) (
  input  logic [PRODUCTS-1:0][A_WIDTH-1:0] a,
  input  logic [PRODUCTS-1:0][B_WIDTH-1:0] b,
  input  logic [PRODUCTS-1:0]              negate,
  input  logic [WIDTH-1:0]                 addend,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0] partial
);

  // signed operand widths
  localparam int A_BITS = A_SIGNED ? A_WIDTH : A_WIDTH + 1;
  localparam int B_SIGN_BITS = B_SIGNED ? B_WIDTH : B_WIDTH + 1;
  localparam int B_BITS = B_SIGN_BITS + B_SIGN_BITS % 2;
  localparam int DIGITS = B_BITS / 2;
  localparam int LAST_WEIGHT = 2 * (DIGITS - 1);
  localparam int ROW_BITS = A_BITS + 2 * DIGITS + 1;
  localparam int WIDE = ROW_BITS > WIDTH ? ROW_BITS : WIDTH;

  // digit rows, last-digit rows, correction and addend
  localparam int ROWS = PRODUCTS * DIGITS + PRODUCTS + 1;

  // Each row stores its sign bit inverted, which adds 2^w at the sign weight w.
  // The correction row takes these away again.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDE-1:0] total;
    total = '0;
    for (int product = 0; product < PRODUCTS; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (WIDE'(1) << (2 * digit + A_BITS));
      end
    end
    return total[WIDTH-1:0];
  endfunction

  localparam logic [WIDE-1:0] CORRECTION = WIDE'(sign_correction());
  localparam logic [WIDE-1:0] CORRECTION_NEGATED = CORRECTION + (WIDE'(1) << LAST_WEIGHT);

  logic [ROWS-1:0][WIDTH-1:0]      rows;
  logic [PRODUCTS-1:0][DIGITS-1:0] digit_negative;

  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    logic [A_BITS:0] multiplicand;
    logic [B_BITS:0] recoded;

    if (A_SIGNED) begin : g_a_signed
      assign multiplicand = {{(A_BITS + 1 - A_WIDTH){a[product][A_WIDTH-1]}}, a[product]};
    end else begin : g_a_unsigned
      assign multiplicand = {{(A_BITS + 1 - A_WIDTH){1'b0}}, a[product]};
    end

    // b with a zero appended below bit 0
    if (B_SIGNED) begin : g_b_signed
      assign recoded = {{(B_BITS - B_WIDTH){b[product][B_WIDTH-1]}}, b[product], 1'b0};
    end else begin : g_b_unsigned
      assign recoded = {{(B_BITS - B_WIDTH){1'b0}}, b[product], 1'b0};
    end

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic             select_one;
      logic             select_two;
      logic             nonzero;
      logic [A_BITS:0]  negate_mask;
      logic [A_BITS:0]  inverted;
      logic [WIDTH-1:0] placed;

      // digit -2*b[2k+1] + b[2k] + b[2k-1]
      assign select_one = recoded[2*digit+1] ^ recoded[2*digit];
      assign select_two = (recoded[2*digit+2] & !recoded[2*digit+1] & !recoded[2*digit])
                        | (!recoded[2*digit+2] & recoded[2*digit+1] & recoded[2*digit]);
      assign nonzero = !(recoded[2*digit+2] & recoded[2*digit+1] & recoded[2*digit])
                     & (recoded[2*digit+2] | recoded[2*digit+1] | recoded[2*digit]);

      // a zero digit is never negative
      assign digit_negative[product][digit] = (recoded[2*digit+2] ^ negate[product]) & nonzero;

      // Inverting the multiplicand before the selection keeps the XOR off the digit path.
      assign negate_mask = {(A_BITS + 1){digit_negative[product][digit]}};
      assign inverted = ({(A_BITS + 1){select_one}} & (multiplicand ^ negate_mask))
                      | ({(A_BITS + 1){select_two}} & ({multiplicand[A_BITS-1:0], 1'b0} ^ negate_mask));

      // The +1 of a negative digit goes into the free low bits of the next row.
      if (digit == 0) begin : g_first
        assign placed = WIDTH'(WIDE'({!inverted[A_BITS], inverted[A_BITS-1:0]}));
      end else begin : g_next
        assign placed = WIDTH'((WIDE'({!inverted[A_BITS], inverted[A_BITS-1:0]}) << (2 * digit))
                             | (WIDE'(digit_negative[product][digit-1]) << (2 * digit - 2)));
      end

      assign rows[product*DIGITS+digit] = placed;
    end

    // A last digit has no next row, so its +1 takes a row of its own, except in
    // the first product, where it selects between two correction constants.
    if (product > 0) begin : g_last_negative
      assign rows[PRODUCTS*DIGITS+product-1] = WIDTH'(WIDE'(digit_negative[product][DIGITS-1]) << LAST_WEIGHT);
    end
  end

  assign rows[ROWS-2] = digit_negative[0][DIGITS-1] ? CORRECTION_NEGATED[WIDTH-1:0] : CORRECTION[WIDTH-1:0];
  assign rows[ROWS-1] = addend;

  tambour_compressor #(
    .ROWS     (ROWS),
    .OUT_ROWS (OUTPUT_ROWS),
    .WIDTH    (WIDTH)
  ) u_compressor (
    .rows    (rows),
    .reduced (partial)
  );

endmodule
