module vpu_fma_multiply (
  input  logic [52:0]  multiplicand,
  input  logic [26:0]  booth_negative,
  input  logic [26:0]  booth_one,
  input  logic [26:0]  booth_two,
  input  logic [52:0]  addend_mantissa,
  input  logic [7:0]   align_shift,
  input  logic         subtract,
  output logic [109:0] sum_row,
  output logic [109:0] carry_row,
  output logic [52:0]  addend_high,
  output logic         sticky
);

  // addend alignment
  logic [161:0] aligned;
  logic [109:0] addend_low;

  vpu_fma_align u_align (
    .mantissa(addend_mantissa),
    .shift   (align_shift),
    .subtract(subtract),
    .aligned (aligned),
    .sticky  (sticky)
  );

  assign addend_high = aligned[161:109];
  assign addend_low = {1'b0, aligned[108:0]};

  // partial products
  // Rows are summed modulo 2^110, which holds the product plus the low
  // addend exactly, so bit 109 of the total is the carry into the high part.
  // The sign extension of every row is folded into the constant ones below.
  logic [109:0] partial [27];

  for (genvar row = 0; row < 27; row++) begin : rows
    logic [53:0] selected;
    logic [53:0] digit_bits;

    assign selected = ({54{booth_one[row]}} & {1'b0, multiplicand}) | ({54{booth_two[row]}} & {multiplicand, 1'b0});
    assign digit_bits = selected ^ {54{booth_negative[row]}};

    if (row == 0) begin : first
      assign partial[row] = {53'b0, ~booth_negative[row], booth_negative[row], booth_negative[row], digit_bits};
    end else if (row < 26) begin : middle
      logic [109:0] body;
      logic [109:0] increment;

      assign body = {54'b0, 1'b1, ~booth_negative[row], digit_bits} << (2 * row);
      assign increment = {109'b0, booth_negative[row-1]} << (2 * row - 2);
      assign partial[row] = body | increment;
    end else begin : last
      logic [109:0] increment;

      assign increment = {109'b0, booth_negative[row-1]} << (2 * row - 2);
      assign partial[row] = {3'b111, ~booth_negative[row], digit_bits, 52'b0} | increment;
    end
  end

  // carry-save tree
  logic [109:0] level1 [18];
  logic [109:0] level2 [12];
  logic [109:0] level3 [8];
  logic [109:0] level4 [6];
  logic [109:0] level5 [4];
  logic [109:0] level6 [3];

  for (genvar group = 0; group < 9; group++) begin : reduce1
    vpu_fma_csa u_csa (
      .x    (partial[3*group]),
      .y    (partial[3*group+1]),
      .z    (partial[3*group+2]),
      .sum  (level1[2*group]),
      .carry(level1[2*group+1])
    );
  end

  for (genvar group = 0; group < 6; group++) begin : reduce2
    vpu_fma_csa u_csa (
      .x    (level1[3*group]),
      .y    (level1[3*group+1]),
      .z    (level1[3*group+2]),
      .sum  (level2[2*group]),
      .carry(level2[2*group+1])
    );
  end

  for (genvar group = 0; group < 4; group++) begin : reduce3
    vpu_fma_csa u_csa (
      .x    (level2[3*group]),
      .y    (level2[3*group+1]),
      .z    (level2[3*group+2]),
      .sum  (level3[2*group]),
      .carry(level3[2*group+1])
    );
  end

  // the addend joins late, after its shifter
  for (genvar group = 0; group < 2; group++) begin : reduce4
    vpu_fma_csa u_csa (
      .x    (level3[3*group]),
      .y    (level3[3*group+1]),
      .z    (level3[3*group+2]),
      .sum  (level4[2*group]),
      .carry(level4[2*group+1])
    );
  end

  vpu_fma_csa u_csa_addend (
    .x    (level3[6]),
    .y    (level3[7]),
    .z    (addend_low),
    .sum  (level4[4]),
    .carry(level4[5])
  );

  for (genvar group = 0; group < 2; group++) begin : reduce5
    vpu_fma_csa u_csa (
      .x    (level4[3*group]),
      .y    (level4[3*group+1]),
      .z    (level4[3*group+2]),
      .sum  (level5[2*group]),
      .carry(level5[2*group+1])
    );
  end

  vpu_fma_csa u_csa_level6 (
    .x    (level5[0]),
    .y    (level5[1]),
    .z    (level5[2]),
    .sum  (level6[0]),
    .carry(level6[1])
  );

  assign level6[2] = level5[3];

  vpu_fma_csa u_csa_level7 (
    .x    (level6[0]),
    .y    (level6[1]),
    .z    (level6[2]),
    .sum  (sum_row),
    .carry(carry_row)
  );

endmodule
