module vpu_fma_prepare (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [63:0] c,
  output logic [52:0] multiplicand,
  output logic [26:0] booth_negative,
  output logic [26:0] booth_one,
  output logic [26:0] booth_two,
  output logic [52:0] addend_mantissa,
  output logic [7:0]  align_shift,
  output logic [11:0] exponent_base,
  output logic        product_sign,
  output logic        subtract,
  output logic        special_nan,
  output logic        special_inf,
  output logic        special_sign,
  output logic        invalid
);

  // operand classes
  logic a_exponent_zero;
  logic b_exponent_zero;
  logic c_exponent_zero;
  logic a_exponent_ones;
  logic b_exponent_ones;
  logic c_exponent_ones;
  logic a_fraction_zero;
  logic b_fraction_zero;
  logic c_fraction_zero;

  assign a_exponent_zero = ~|a[62:52];
  assign b_exponent_zero = ~|b[62:52];
  assign c_exponent_zero = ~|c[62:52];
  assign a_exponent_ones = &a[62:52];
  assign b_exponent_ones = &b[62:52];
  assign c_exponent_ones = &c[62:52];
  assign a_fraction_zero = ~|a[51:0];
  assign b_fraction_zero = ~|b[51:0];
  assign c_fraction_zero = ~|c[51:0];

  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic c_inf;
  logic a_nan;
  logic b_nan;
  logic c_nan;

  assign a_zero = a_exponent_zero & a_fraction_zero;
  assign b_zero = b_exponent_zero & b_fraction_zero;
  assign a_inf = a_exponent_ones & a_fraction_zero;
  assign b_inf = b_exponent_ones & b_fraction_zero;
  assign c_inf = c_exponent_ones & c_fraction_zero;
  assign a_nan = a_exponent_ones & ~a_fraction_zero;
  assign b_nan = b_exponent_ones & ~b_fraction_zero;
  assign c_nan = c_exponent_ones & ~c_fraction_zero;

  // special results
  logic signalling;
  logic product_invalid;
  logic product_inf;
  logic sum_invalid;

  assign product_sign = a[63] ^ b[63];
  assign subtract = product_sign ^ c[63];
  assign signalling = (a_nan & ~a[51]) | (b_nan & ~b[51]) | (c_nan & ~c[51]);
  assign product_invalid = (a_inf & b_zero) | (a_zero & b_inf);
  assign product_inf = (a_inf & ~b_nan & ~b_zero) | (b_inf & ~a_nan & ~a_zero);
  assign sum_invalid = product_inf & c_inf & subtract;
  assign invalid = signalling | product_invalid | sum_invalid;
  assign special_nan = a_nan | b_nan | c_nan | invalid;
  assign special_inf = product_inf | c_inf;
  assign special_sign = product_inf ? product_sign : c[63];

  // significands, with subnormal multiplier inputs normalized
  logic [10:0] a_exponent;
  logic [10:0] b_exponent;
  logic [10:0] c_exponent;
  logic [52:0] a_mantissa;
  logic [52:0] b_mantissa;
  logic [52:0] b_normalized;
  logic [5:0]  a_leading_zeros;
  logic [5:0]  b_leading_zeros;

  assign a_exponent = {a[62:53], a[52] | a_exponent_zero};
  assign b_exponent = {b[62:53], b[52] | b_exponent_zero};
  assign c_exponent = {c[62:53], c[52] | c_exponent_zero};
  assign a_mantissa = {~a_exponent_zero, a[51:0]};
  assign b_mantissa = {~b_exponent_zero, b[51:0]};
  assign addend_mantissa = {~c_exponent_zero, c[51:0]};

  vpu_fma_lzc #(
    .WIDTH      (53),
    .COUNT_WIDTH(6)
  ) u_a_leading (
    .value(a_mantissa),
    .count(a_leading_zeros)
  );

  vpu_fma_lzc #(
    .WIDTH      (53),
    .COUNT_WIDTH(6)
  ) u_b_leading (
    .value(b_mantissa),
    .count(b_leading_zeros)
  );

  assign multiplicand = a_mantissa << a_leading_zeros;
  assign b_normalized = b_mantissa << b_leading_zeros;

  // exponents
  // The product fills field bits 105:0 and an unshifted addend has its lsb
  // at bit 108, so the shift is ea + eb - ec - 967 after normalization. The
  // 14-bit sums wrap, and bit 13 is the sign.
  logic [13:0] raw_product_exponent;
  logic [13:0] raw_difference;
  logic [13:0] leading_zeros;
  logic [13:0] product_exponent;
  logic [13:0] difference;
  logic        addend_dominant;
  logic        shift_saturated;

  assign raw_product_exponent = {3'b0, a_exponent} + {3'b0, b_exponent} - 14'd967;
  assign raw_difference = raw_product_exponent - {3'b0, c_exponent};
  assign leading_zeros = {8'b0, a_leading_zeros} + {8'b0, b_leading_zeros};
  assign product_exponent = raw_product_exponent - leading_zeros;
  assign difference = raw_difference - leading_zeros;

  // A negative shift is clamped to zero. The product then lies below a
  // quarter of the addend lsb, where it only steers rounding. A zero product
  // takes the same path, so c passes through exactly.
  assign addend_dominant = difference[13] | a_zero | b_zero;
  assign shift_saturated = difference[12:0] > 13'd161;
  assign align_shift = addend_dominant ? 8'd0 : shift_saturated ? 8'd161 : difference[7:0];
  assign exponent_base = addend_dominant ? {1'b0, c_exponent} : product_exponent[11:0];

  // radix-4 booth digits of the multiplier
  logic [54:0] booth_bits;

  assign booth_bits = {1'b0, b_normalized, 1'b0};

  for (genvar digit = 0; digit < 27; digit++) begin : recode
    logic high;
    logic middle;
    logic low;

    assign high = booth_bits[2*digit+2];
    assign middle = booth_bits[2*digit+1];
    assign low = booth_bits[2*digit];
    assign booth_negative[digit] = high;
    assign booth_one[digit] = middle ^ low;
    assign booth_two[digit] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
