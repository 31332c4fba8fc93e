module vpu_fma_round (
  input  logic [51:0] mantissa,
  input  logic        guard,
  input  logic        round,
  input  logic        sticky,
  input  logic        normal,
  input  logic        zero,
  input  logic [11:0] exponent,
  input  logic        product_sign,
  input  logic        subtract,
  input  logic        negative,
  input  logic [1:0]  rounding_mode,
  input  logic        special_nan,
  input  logic        special_inf,
  input  logic        special_sign,
  input  logic        invalid,
  output logic [63:0] result,
  output logic [4:0]  flags
);

  localparam logic [1:0] RNE = 2'd0;
  localparam logic [1:0] RTZ = 2'd1;
  localparam logic [1:0] RDN = 2'd2;
  localparam logic [1:0] RUP = 2'd3;

  logic sign;
  logic zero_sign;

  assign sign = product_sign ^ negative;
  assign zero_sign = subtract ? (rounding_mode == RDN) : product_sign;

  // rounding increment
  logic inexact;
  logic round_up;

  assign inexact = guard | round | sticky;

  always_comb begin
    case (rounding_mode)
      RNE:     round_up = guard & (round | sticky | mantissa[0]);
      RTZ:     round_up = 1'b0;
      RDN:     round_up = sign & inexact;
      default: round_up = ~sign & inexact;
    endcase
  end

  logic [63:0] unrounded;
  logic [63:0] incremented;
  logic [63:0] rounded;

  assign unrounded = {exponent, mantissa};

  vpu_fma_increment #(
    .WIDTH(64)
  ) u_increment (
    .value      (unrounded),
    .incremented(incremented)
  );

  assign rounded = round_up ? incremented : unrounded;

  // overflow
  logic overflow;
  logic overflow_to_infinity;

  assign overflow = rounded[63] | (&rounded[62:52]);
  assign overflow_to_infinity = (rounding_mode == RNE) | ((rounding_mode == RDN) & sign) | ((rounding_mode == RUP) & ~sign);

  // Tininess is judged after rounding: a subnormal stays tiny unless
  // rounding one bit lower, as if the exponent were unbounded, reaches the
  // smallest normal number.
  logic unbounded_up;
  logic tiny;
  logic underflow;

  always_comb begin
    case (rounding_mode)
      RNE:     unbounded_up = round;
      RTZ:     unbounded_up = 1'b0;
      RDN:     unbounded_up = sign & (round | sticky);
      default: unbounded_up = ~sign & (round | sticky);
    endcase
  end

  assign tiny = ~normal & ~((&mantissa) & guard & unbounded_up);
  assign underflow = tiny & inexact;

  // result selection
  always_comb begin
    if (special_nan) begin
      result = 64'h7FF8_0000_0000_0000;
      flags = {invalid, 4'b0000};
    end else if (special_inf) begin
      result = {special_sign, 11'h7FF, 52'b0};
      flags = 5'b00000;
    end else if (zero) begin
      result = {zero_sign, 63'b0};
      flags = 5'b00000;
    end else if (overflow) begin
      result = overflow_to_infinity ? {sign, 11'h7FF, 52'b0} : {sign, 11'h7FE, {52{1'b1}}};
      flags = 5'b00101;
    end else begin
      result = {sign, rounded[62:0]};
      flags = {3'b000, underflow, inexact};
    end
  end

endmodule
