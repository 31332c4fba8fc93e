module vpu_fma_lzc #(
  parameter int WIDTH = 53,
  parameter int COUNT_WIDTH = 6
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int PADDED = 1 << COUNT_WIDTH;

  // the one below the lsb stops the count at WIDTH for a zero value
  logic [PADDED-1:0] padded;

  assign padded = {value, 1'b1, {(PADDED - WIDTH - 1){1'b0}}};

  for (genvar level = 1; level <= COUNT_WIDTH; level++) begin : tree
    localparam int GROUPS = PADDED >> level;

    logic [GROUPS-1:0]       zero;
    logic [GROUPS*level-1:0] leading;

    for (genvar group = 0; group < GROUPS; group++) begin : node
      if (level == 1) begin : pair
        assign zero[group] = ~(padded[2*group+1] | padded[2*group]);
        assign leading[group] = ~padded[2*group+1];
      end else begin : merge
        logic             upper_zero;
        logic [level-2:0] upper_count;
        logic [level-2:0] lower_count;

        assign upper_zero = tree[level-1].zero[2*group+1];
        assign upper_count = tree[level-1].leading[(2*group+1)*(level-1) +: level-1];
        assign lower_count = tree[level-1].leading[2*group*(level-1) +: level-1];
        assign zero[group] = upper_zero & tree[level-1].zero[2*group];
        assign leading[group*level +: level] = upper_zero ? {1'b1, lower_count} : {1'b0, upper_count};
      end
    end
  end

  assign count = tree[COUNT_WIDTH].leading;

endmodule
