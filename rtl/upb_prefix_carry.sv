// Carry out of a two-operand sum, from a binary reduction tree of generate and propagate pairs.
module upb_prefix_carry #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             carry_out
);

  localparam int LOG = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int SIZE = 1 << LOG;

  logic [SIZE-1:0] generate_level [LOG+1];
  logic [SIZE-1:0] propagate_level [LOG+1];

  // BIT PAIRS, PADDED AT THE BOTTOM
  // Padding sits below bit 0 with generate 0 and propagate 1, so it never changes the group carry.
  assign generate_level[0] = {a & b, {(SIZE - WIDTH){1'b0}}};
  assign propagate_level[0] = {a | b, {(SIZE - WIDTH){1'b1}}};

  // UP-SWEEP
  for (genvar level = 0; level < LOG; level++) begin : g_level
    localparam int NODES = SIZE >> (level + 1);
    for (genvar n = 0; n < NODES; n++) begin : g_node
      assign generate_level[level+1][n] = generate_level[level][2*n+1] | (propagate_level[level][2*n+1] & generate_level[level][2*n]);
      assign propagate_level[level+1][n] = propagate_level[level][2*n+1] & propagate_level[level][2*n];
    end
    if (NODES < SIZE) begin : g_unused
      assign generate_level[level+1][SIZE-1:NODES] = '0;
      assign propagate_level[level+1][SIZE-1:NODES] = '0;
    end
  end

  assign carry_out = generate_level[LOG][0];

endmodule
