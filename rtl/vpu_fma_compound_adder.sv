module vpu_fma_compound_adder #(
  parameter int WIDTH = 110
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  // sklansky prefix of generate and propagate
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  assign group_generate[0] = x & y;
  assign group_propagate[0] = x ^ y;

  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    for (genvar position = 0; position < WIDTH; position++) begin : node
      if (((position >> level) & 1) == 1) begin : combine
        localparam int SOURCE = ((position >> level) << level) - 1;

        assign group_generate[level+1][position] = group_generate[level][position] | (group_propagate[level][position] & group_generate[level][SOURCE]);
        assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][SOURCE];
      end else begin : pass
        assign group_generate[level+1][position] = group_generate[level][position];
        assign group_propagate[level+1][position] = group_propagate[level][position];
      end
    end
  end

  // carries into each bit, without and with a carry in
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] carry_plus_one;

  assign carry = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_plus_one = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};
  assign sum = group_propagate[0] ^ carry;
  assign sum_plus_one = group_propagate[0] ^ carry_plus_one;

endmodule
