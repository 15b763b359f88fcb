// Parallel-prefix adder with a late carry input and a selectable carry tree.
module upb_prefix_adder #(
  parameter int WIDTH = 32,
  parameter string TREE = "KOGGE_STONE"  // KOGGE_STONE, HAN_CARLSON, BRENT_KUNG or SKLANSKY
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LOG = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int LEVELS = (TREE == "BRENT_KUNG") ? 2 * LOG - 1 :
                          (TREE == "HAN_CARLSON") ? LOG + 1 : LOG;

  // LEVEL STRUCTURE
  // Index of the lower node that bit `bit_index` merges with at `level`, or -1 to pass through.
  function automatic int partner(input int level, input int bit_index);
    int span;
    partner = -1;
    if (TREE == "KOGGE_STONE") begin
      span = 1 << level;
      if (bit_index >= span) partner = bit_index - span;
    end else if (TREE == "SKLANSKY") begin
      if ((bit_index >> level) % 2 == 1) partner = ((bit_index >> level) << level) - 1;
    end else if (TREE == "BRENT_KUNG") begin
      if (level < LOG) begin
        span = 1 << level;
        if ((bit_index + 1) % (2 * span) == 0) partner = bit_index - span;
      end else begin
        span = 1 << (2 * LOG - 2 - level);
        if ((bit_index + 1) % (2 * span) == span && bit_index >= 2 * span) partner = bit_index - span;
      end
    end else begin
      if (level == 0) begin
        if (bit_index % 2 == 1) partner = bit_index - 1;
      end else if (level < LOG) begin
        span = 1 << level;
        if (bit_index % 2 == 1 && bit_index >= span) partner = bit_index - span;
      end else begin
        if (bit_index % 2 == 0 && bit_index > 0) partner = bit_index - 1;
      end
    end
  endfunction

  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH:0] carry;

  // BIT GENERATE AND PROPAGATE
  assign half_sum = a ^ b;
  assign generate_level[0] = a & b;
  assign propagate_level[0] = half_sum;

  // PREFIX NETWORK
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int J = partner(level, i);
      if (J >= 0) begin : g_merge
        assign generate_level[level+1][i] = generate_level[level][i] | (propagate_level[level][i] & generate_level[level][J]);
        assign propagate_level[level+1][i] = propagate_level[level][i] & propagate_level[level][J];
      end else begin : g_pass
        assign generate_level[level+1][i] = generate_level[level][i];
        assign propagate_level[level+1][i] = propagate_level[level][i];
      end
    end
  end

  // LATE CARRY AND SUM
  // The carry input enters after the tree, so it may arrive late (a rounding decision, the low half of a split add).
  assign carry[0] = carry_in;
  assign carry[WIDTH:1] = generate_level[LEVELS] | (propagate_level[LEVELS] & {WIDTH{carry_in}});
  assign sum = half_sum ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
