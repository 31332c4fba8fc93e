module vpu_stq_priority #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         preferred,
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int BITS = $clog2(WIDTH);
  localparam int HALF = 1 << BITS;
  localparam int LEVELS = BITS + 1;

  // highest preferred bit if any, else highest request bit: the preferred half sits above
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int NODES = HALF >> l;

    logic [2*NODES-1:0]           child_found;
    logic [2*NODES-1:0][BITS-1:0] child_index;
    logic [NODES-1:0]             node_found;
    logic [NODES-1:0][BITS-1:0]   node_index;

    if (l == 0) begin : g_leaves
      assign child_found = {HALF'(preferred), HALF'(request)};
      assign child_index = '0;
    end else begin : g_inner
      assign child_found = g_level[l-1].node_found;
      assign child_index = g_level[l-1].node_index;
    end

    for (genvar n = 0; n < NODES; n++) begin : g_node
      logic upper;

      assign upper = child_found[2*n+1];
      assign node_found[n] = upper | child_found[2*n];
      if (l < BITS) begin : g_bit
        assign node_index[n] = upper ? (child_index[2*n+1] | BITS'(1 << l)) : child_index[2*n];
      end else begin : g_half
        assign node_index[n] = upper ? child_index[2*n+1] : child_index[2*n];
      end
    end
  end

  assign found = g_level[LEVELS-1].node_found[0];
  assign index = g_level[LEVELS-1].node_index[0];

endmodule
