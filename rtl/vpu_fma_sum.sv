module vpu_fma_sum (
  input  logic [109:0] sum_row,
  input  logic [109:0] carry_row,
  input  logic [52:0]  addend_high,
  input  logic         subtract,
  input  logic         sticky,
  output logic [160:0] magnitude,
  output logic         negative,
  output logic [7:0]   leading_zeros
);

  // low part and its carry into the high part
  logic [109:0] low;
  logic [109:0] low_plus_one;

  vpu_fma_compound_adder #(
    .WIDTH(110)
  ) u_low (
    .x           (sum_row),
    .y           (carry_row),
    .sum         (low),
    .sum_plus_one(low_plus_one)
  );

  // high part holds the addend alone
  logic [52:0] high_plus_one;
  logic [52:0] high;
  logic [51:0] high_for_plus_one;

  vpu_fma_increment #(
    .WIDTH(53)
  ) u_high (
    .value      (addend_high),
    .incremented(high_plus_one)
  );

  assign high = low[109] ? high_plus_one : addend_high;
  assign high_for_plus_one = low_plus_one[109] ? high_plus_one[51:0] : addend_high[51:0];

  // magnitude
  // The adder gives P + ~C = P - C - 1. A negative total is inverted, which
  // yields C - P. Otherwise the missing one is added back, except when shifted
  // out addend bits are pending, which then stand for less than one lsb.
  logic [161:0] total;
  logic [160:0] total_plus_one;
  logic [160:0] positive;
  logic [160:0] inverted;

  assign total = {high, low[108:0]};
  assign total_plus_one = {high_for_plus_one, low_plus_one[108:0]};
  assign negative = total[161];
  assign positive = (subtract & ~sticky) ? total_plus_one : total[160:0];
  assign inverted = ~total[160:0];
  assign magnitude = negative ? inverted : positive;

  // Both polarities are counted, so that the sign, which is the last carry
  // to settle, only selects the count.
  logic [7:0] positive_zeros;
  logic [7:0] inverted_zeros;

  vpu_fma_lzc #(
    .WIDTH      (161),
    .COUNT_WIDTH(8)
  ) u_positive_leading (
    .value(positive),
    .count(positive_zeros)
  );

  vpu_fma_lzc #(
    .WIDTH      (161),
    .COUNT_WIDTH(8)
  ) u_inverted_leading (
    .value(inverted),
    .count(inverted_zeros)
  );

  assign leading_zeros = negative ? inverted_zeros : positive_zeros;

endmodule
