module vpu_fma_increment #(
  parameter int WIDTH = 53
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] incremented
);

  localparam int LEVELS = $clog2(WIDTH);

  // sklansky prefix of all-ones runs from the lsb
  logic [WIDTH-1:0] ones [LEVELS+1];

  assign ones[0] = value;

  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    for (genvar position = 0; position < WIDTH; position++) begin : node
      if (((position >> level) & 1) == 1) begin : combine
        localparam int SOURCE = ((position >> level) << level) - 1;

        assign ones[level+1][position] = ones[level][position] & ones[level][SOURCE];
      end else begin : pass
        assign ones[level+1][position] = ones[level][position];
      end
    end
  end

  assign incremented = value ^ {ones[LEVELS][WIDTH-2:0], 1'b1};

endmodule
