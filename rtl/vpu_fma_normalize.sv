module vpu_fma_normalize (
  input  logic [160:0] magnitude,
  input  logic [7:0]   leading_zeros,
  input  logic [7:0]   shift_limit,
  input  logic [11:0]  exponent_base,
  input  logic         sticky_in,
  output logic [51:0]  mantissa,
  output logic         guard,
  output logic         round,
  output logic         sticky,
  output logic         normal,
  output logic         zero,
  output logic [11:0]  exponent
);

  // a subnormal result stops the shift at the minimum exponent
  logic [7:0]   shift;
  logic [160:0] shifted;

  assign normal = leading_zeros <= shift_limit;
  assign shift = normal ? leading_zeros : shift_limit;
  assign shifted = magnitude << shift;
  assign mantissa = shifted[159:108];
  assign guard = shifted[107];
  assign round = shifted[106];
  assign sticky = (|shifted[105:0]) | sticky_in;
  assign zero = leading_zeros == 8'd161;
  assign exponent = normal ? exponent_base - {4'b0, leading_zeros} : 12'd0;

endmodule
