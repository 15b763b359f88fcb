// Checks every carry tree of the prefix adder and the carry tree against plain addition.
module prefix_tb;

  localparam int WIDTHS [14] = '{1, 2, 3, 5, 8, 13, 16, 22, 24, 26, 28, 31, 32, 33};
  localparam int TRIALS = 20000;

  logic [63:0] a;
  logic [63:0] b;
  logic carry_in;
  int failed = 0;
  int passed = 0;
  event check;

  for (genvar w = 0; w < 14; w++) begin : g_width
    localparam int W = WIDTHS[w];
    logic [W-1:0] sum [4];
    logic carry_out [4];
    logic group_carry;
    logic [W:0] reference;

    upb_prefix_adder #(.WIDTH(W), .TREE("KOGGE_STONE")) u_kogge_stone (
      .a(a[W-1:0]), .b(b[W-1:0]), .carry_in(carry_in), .sum(sum[0]), .carry_out(carry_out[0]));
    upb_prefix_adder #(.WIDTH(W), .TREE("HAN_CARLSON")) u_han_carlson (
      .a(a[W-1:0]), .b(b[W-1:0]), .carry_in(carry_in), .sum(sum[1]), .carry_out(carry_out[1]));
    upb_prefix_adder #(.WIDTH(W), .TREE("BRENT_KUNG")) u_brent_kung (
      .a(a[W-1:0]), .b(b[W-1:0]), .carry_in(carry_in), .sum(sum[2]), .carry_out(carry_out[2]));
    upb_prefix_adder #(.WIDTH(W), .TREE("SKLANSKY")) u_sklansky (
      .a(a[W-1:0]), .b(b[W-1:0]), .carry_in(carry_in), .sum(sum[3]), .carry_out(carry_out[3]));
    upb_prefix_carry #(.WIDTH(W)) u_carry (
      .a(a[W-1:0]), .b(b[W-1:0]), .carry_out(group_carry));

    assign reference = {1'b0, a[W-1:0]} + {1'b0, b[W-1:0]} + {{W{1'b0}}, carry_in};

    always @(check) begin
      for (int t = 0; t < 4; t++) begin
        if ({carry_out[t], sum[t]} !== reference) failed++;
        else passed++;
      end
      if (group_carry !== ((({1'b0, a[W-1:0]} + {1'b0, b[W-1:0]}) >> W) != 0)) failed++;
      else passed++;
    end
  end

  initial begin
    for (int n = 0; n < TRIALS; n++) begin
      a = {$urandom, $urandom};
      b = {$urandom, $urandom};
      if (n % 3 == 1) b = ~a;
      if (n % 3 == 2) b = -a;
      carry_in = 1'($urandom_range(1));
      #1;
      ->check;
      #1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "prefix adder test failed");
    end
    $finish;
  end

endmodule
