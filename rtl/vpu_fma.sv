module vpu_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  input  logic [63:0] in_c,
  input  logic [1:0]  in_rm,
  output logic        out_valid,
  output logic [63:0] out_result,
  output logic [4:0]  out_flags
);

  localparam int LATENCY = 5;

  // valid pipeline
  logic [LATENCY-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = stage_valid[LATENCY-1];

  // stage clocks, each enabled by the valid bit entering its stage
  logic prepare_clk;
  logic multiply_clk;
  logic sum_clk;
  logic normalize_clk;
  logic round_clk;

  vpu_clock_gate u_prepare_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(prepare_clk)
  );

  vpu_clock_gate u_multiply_gate (
    .clk      (clk),
    .enable   (stage_valid[0]),
    .scan_en  (scan_en),
    .gated_clk(multiply_clk)
  );

  vpu_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (stage_valid[1]),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  vpu_clock_gate u_normalize_gate (
    .clk      (clk),
    .enable   (stage_valid[2]),
    .scan_en  (scan_en),
    .gated_clk(normalize_clk)
  );

  vpu_clock_gate u_round_gate (
    .clk      (clk),
    .enable   (stage_valid[3]),
    .scan_en  (scan_en),
    .gated_clk(round_clk)
  );

  // stage 1: unpack, special cases, exponents, booth digits
  logic [52:0] prepare_multiplicand;
  logic [26:0] prepare_booth_negative;
  logic [26:0] prepare_booth_one;
  logic [26:0] prepare_booth_two;
  logic [52:0] prepare_addend_mantissa;
  logic [7:0]  prepare_align_shift;
  logic [11:0] prepare_exponent_base;
  logic        prepare_product_sign;
  logic        prepare_subtract;
  logic        prepare_special_nan;
  logic        prepare_special_inf;
  logic        prepare_special_sign;
  logic        prepare_invalid;

  vpu_fma_prepare u_prepare (
    .a              (in_a),
    .b              (in_b),
    .c              (in_c),
    .multiplicand   (prepare_multiplicand),
    .booth_negative (prepare_booth_negative),
    .booth_one      (prepare_booth_one),
    .booth_two      (prepare_booth_two),
    .addend_mantissa(prepare_addend_mantissa),
    .align_shift    (prepare_align_shift),
    .exponent_base  (prepare_exponent_base),
    .product_sign   (prepare_product_sign),
    .subtract       (prepare_subtract),
    .special_nan    (prepare_special_nan),
    .special_inf    (prepare_special_inf),
    .special_sign   (prepare_special_sign),
    .invalid        (prepare_invalid)
  );

  logic [52:0] s1_multiplicand;
  logic [26:0] s1_booth_negative;
  logic [26:0] s1_booth_one;
  logic [26:0] s1_booth_two;
  logic [52:0] s1_addend_mantissa;
  logic [7:0]  s1_align_shift;
  logic [11:0] s1_exponent_base;
  logic        s1_product_sign;
  logic        s1_subtract;
  logic [1:0]  s1_rounding_mode;
  logic [3:0]  s1_special;

  always_ff @(posedge prepare_clk) begin
    s1_multiplicand <= prepare_multiplicand;
    s1_booth_negative <= prepare_booth_negative;
    s1_booth_one <= prepare_booth_one;
    s1_booth_two <= prepare_booth_two;
    s1_addend_mantissa <= prepare_addend_mantissa;
    s1_align_shift <= prepare_align_shift;
    s1_exponent_base <= prepare_exponent_base;
    s1_product_sign <= prepare_product_sign;
    s1_subtract <= prepare_subtract;
    s1_rounding_mode <= in_rm;
    s1_special <= {prepare_special_nan, prepare_special_inf, prepare_special_sign, prepare_invalid};
  end

  // stage 2: partial products, addend alignment, carry-save tree
  logic [109:0] multiply_sum_row;
  logic [109:0] multiply_carry_row;
  logic [52:0]  multiply_addend_high;
  logic         multiply_sticky;

  vpu_fma_multiply u_multiply (
    .multiplicand   (s1_multiplicand),
    .booth_negative (s1_booth_negative),
    .booth_one      (s1_booth_one),
    .booth_two      (s1_booth_two),
    .addend_mantissa(s1_addend_mantissa),
    .align_shift    (s1_align_shift),
    .subtract       (s1_subtract),
    .sum_row        (multiply_sum_row),
    .carry_row      (multiply_carry_row),
    .addend_high    (multiply_addend_high),
    .sticky         (multiply_sticky)
  );

  // The subnormal limit of the normalization shift is exponent_base - 1,
  // capped above the widest shift. It is formed here, off the first stage.
  logic [11:0] base_minus_one;
  logic [7:0]  shift_limit;

  assign base_minus_one = s1_exponent_base - 12'd1;
  assign shift_limit = (base_minus_one > 12'd161) ? 8'd161 : base_minus_one[7:0];

  logic [109:0] s2_sum_row;
  logic [109:0] s2_carry_row;
  logic [52:0]  s2_addend_high;
  logic         s2_sticky;
  logic [11:0]  s2_exponent_base;
  logic [7:0]   s2_shift_limit;
  logic         s2_product_sign;
  logic         s2_subtract;
  logic [1:0]   s2_rounding_mode;
  logic [3:0]   s2_special;

  always_ff @(posedge multiply_clk) begin
    s2_sum_row <= multiply_sum_row;
    s2_carry_row <= multiply_carry_row;
    s2_addend_high <= multiply_addend_high;
    s2_sticky <= multiply_sticky;
    s2_exponent_base <= s1_exponent_base;
    s2_shift_limit <= shift_limit;
    s2_product_sign <= s1_product_sign;
    s2_subtract <= s1_subtract;
    s2_rounding_mode <= s1_rounding_mode;
    s2_special <= s1_special;
  end

  // stage 3: carry-propagate add, magnitude, leading zeros
  logic [160:0] sum_magnitude;
  logic         sum_negative;
  logic [7:0]   sum_leading_zeros;

  vpu_fma_sum u_sum (
    .sum_row      (s2_sum_row),
    .carry_row    (s2_carry_row),
    .addend_high  (s2_addend_high),
    .subtract     (s2_subtract),
    .sticky       (s2_sticky),
    .magnitude    (sum_magnitude),
    .negative     (sum_negative),
    .leading_zeros(sum_leading_zeros)
  );

  logic [160:0] s3_magnitude;
  logic         s3_negative;
  logic [7:0]   s3_leading_zeros;
  logic         s3_sticky;
  logic [11:0]  s3_exponent_base;
  logic [7:0]   s3_shift_limit;
  logic         s3_product_sign;
  logic         s3_subtract;
  logic [1:0]   s3_rounding_mode;
  logic [3:0]   s3_special;

  always_ff @(posedge sum_clk) begin
    s3_magnitude <= sum_magnitude;
    s3_negative <= sum_negative;
    s3_leading_zeros <= sum_leading_zeros;
    s3_sticky <= s2_sticky;
    s3_exponent_base <= s2_exponent_base;
    s3_shift_limit <= s2_shift_limit;
    s3_product_sign <= s2_product_sign;
    s3_subtract <= s2_subtract;
    s3_rounding_mode <= s2_rounding_mode;
    s3_special <= s2_special;
  end

  // stage 4: normalization
  logic [51:0] normalize_mantissa;
  logic        normalize_guard;
  logic        normalize_round;
  logic        normalize_sticky;
  logic        normalize_normal;
  logic        normalize_zero;
  logic [11:0] normalize_exponent;

  vpu_fma_normalize u_normalize (
    .magnitude    (s3_magnitude),
    .leading_zeros(s3_leading_zeros),
    .shift_limit  (s3_shift_limit),
    .exponent_base(s3_exponent_base),
    .sticky_in    (s3_sticky),
    .mantissa     (normalize_mantissa),
    .guard        (normalize_guard),
    .round        (normalize_round),
    .sticky       (normalize_sticky),
    .normal       (normalize_normal),
    .zero         (normalize_zero),
    .exponent     (normalize_exponent)
  );

  logic [51:0] s4_mantissa;
  logic        s4_guard;
  logic        s4_round;
  logic        s4_sticky;
  logic        s4_normal;
  logic        s4_zero;
  logic [11:0] s4_exponent;
  logic        s4_product_sign;
  logic        s4_subtract;
  logic        s4_negative;
  logic [1:0]  s4_rounding_mode;
  logic [3:0]  s4_special;

  always_ff @(posedge normalize_clk) begin
    s4_mantissa <= normalize_mantissa;
    s4_guard <= normalize_guard;
    s4_round <= normalize_round;
    s4_sticky <= normalize_sticky;
    s4_normal <= normalize_normal;
    s4_zero <= normalize_zero;
    s4_exponent <= normalize_exponent;
    s4_product_sign <= s3_product_sign;
    s4_subtract <= s3_subtract;
    s4_negative <= s3_negative;
    s4_rounding_mode <= s3_rounding_mode;
    s4_special <= s3_special;
  end

  // stage 5: rounding, exceptions, result register
  logic [63:0] round_result;
  logic [4:0]  round_flags;

  vpu_fma_round u_round (
    .mantissa     (s4_mantissa),
    .guard        (s4_guard),
    .round        (s4_round),
    .sticky       (s4_sticky),
    .normal       (s4_normal),
    .zero         (s4_zero),
    .exponent     (s4_exponent),
    .product_sign (s4_product_sign),
    .subtract     (s4_subtract),
    .negative     (s4_negative),
    .rounding_mode(s4_rounding_mode),
    .special_nan  (s4_special[3]),
    .special_inf  (s4_special[2]),
    .special_sign (s4_special[1]),
    .invalid      (s4_special[0]),
    .result       (round_result),
    .flags        (round_flags)
  );

  always_ff @(posedge round_clk) begin
    out_result <= round_result;
    out_flags <= round_flags;
  end

endmodule
