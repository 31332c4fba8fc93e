module vpu_fma_align (
  input  logic [52:0]  mantissa,
  input  logic [7:0]   shift,
  input  logic         subtract,
  output logic [161:0] aligned,
  output logic         sticky
);

  // 53 guard positions below the field catch every bit shifted out
  logic [213:0] placed;
  logic [213:0] shifted;

  assign placed = {mantissa, 161'b0};
  assign shifted = placed >> shift;
  assign sticky = |shifted[52:0];

  // a subtracted addend is inverted here and its +1 is added after the adder
  assign aligned = {subtract, shifted[213:53] ^ {161{subtract}}};

endmodule
