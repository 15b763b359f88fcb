// Leading-zero count by a binary tree of found flags and partial counts.
module upb_leading_zeros #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] count
);

  localparam int LOG = $clog2(WIDTH);
  localparam int SIZE = 1 << LOG;

  // LEAVES
  // Ones pad the bottom, so an all-zero value counts WIDTH and the count never overflows.
  logic [SIZE-1:0] leaves;

  assign leaves = {value, {(SIZE - WIDTH){1'b1}}};

  // MERGE PAIRS, UPPER HALF FIRST
  for (genvar level = 1; level <= LOG; level++) begin : g_level
    localparam int NODES = SIZE >> level;
    logic [NODES-1:0] found;
    logic [NODES-1:0][level-1:0] partial;

    for (genvar n = 0; n < NODES; n++) begin : g_node
      if (level == 1) begin : g_first
        assign found[n] = leaves[2*n+1] | leaves[2*n];
        assign partial[n] = ~leaves[2*n+1];
      end else begin : g_upper
        logic upper_found;
        assign upper_found = g_level[level-1].found[2*n+1];
        assign found[n] = upper_found | g_level[level-1].found[2*n];
        assign partial[n] = upper_found ? {1'b0, g_level[level-1].partial[2*n+1]} : {1'b1, g_level[level-1].partial[2*n]};
      end
    end
  end

  assign count = g_level[LOG].partial[0];

endmodule
