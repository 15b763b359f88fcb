// Three-stage FP32 multiplier with radix-4 Booth recoding, rounding to nearest even.
module upb_fmul (
  input  logic        clk,
  input  logic        en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam int ROWS = 13;

  // ==========================================================================
  // STAGE 1: CLASSIFY, BOOTH PARTIAL PRODUCTS, COMPRESSOR TREE
  // ==========================================================================

  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic a_zero, a_inf, a_nan;
  logic b_zero, b_inf, b_nan;
  logic [23:0] multiplicand;
  logic [26:0] multiplier;  // {0, 0, 1.f, 0}

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign a_zero = exponent_a == 8'd0;
  assign b_zero = exponent_b == 8'd0;
  assign a_inf = exponent_a == 8'hFF && a[22:0] == '0;
  assign b_inf = exponent_b == 8'hFF && b[22:0] == '0;
  assign a_nan = exponent_a == 8'hFF && a[22:0] != '0;
  assign b_nan = exponent_b == 8'hFF && b[22:0] != '0;

  // Zero and subnormal operands keep the hidden one here, and the zero flag overrides the product.
  assign multiplicand = {1'b1, a[22:0]};
  assign multiplier = {2'b00, 1'b1, b[22:0], 1'b0};

  // Partial product rows
  logic [47:0] rows [ROWS];
  logic [ROWS-1:0] row_negative;

  for (genvar k = 0; k < ROWS; k++) begin : g_row
    logic one, two;
    logic [24:0] magnitude;
    logic [24:0] selected;
    logic [27:0] extended;

    upb_booth_encoder u_encoder (
      .triple   (multiplier[2*k+2:2*k]),
      .one      (one),
      .two      (two),
      .negative (row_negative[k])
    );

    assign magnitude = ({25{one}} & {1'b0, multiplicand}) | ({25{two}} & {multiplicand, 1'b0});
    assign selected = magnitude ^ {25{row_negative[k]}};

    // Sign extension by constant bits: {~s, s, s} on the first row, {1, ~s} on the others.
    if (k == 0) begin : g_first
      assign extended = {~row_negative[k], row_negative[k], row_negative[k], selected};
      assign rows[k] = {20'd0, extended};
    end else begin : g_other
      assign extended = {1'b0, 1'b1, ~row_negative[k], selected};
      if (2 * k + 28 <= 48) begin : g_fit
        assign rows[k] = 48'({extended, 1'b0, row_negative[k-1]} << (2 * k - 2));
      end else begin : g_cut
        assign rows[k] = 48'({extended[47-2*k:0], 1'b0, row_negative[k-1]} << (2 * k - 2));
      end
    end
  end

  // Reduction: 13 rows to 7, then 4, then 2
  logic [47:0] level1_sum [3];
  logic [47:0] level1_carry [3];
  logic [47:0] level2_sum [2];
  logic [47:0] level2_carry [2];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  for (genvar g = 0; g < 3; g++) begin : g_level1
    upb_compressor_4to2 #(.WIDTH(48)) u_compress (
      .in0   (rows[4*g]),
      .in1   (rows[4*g+1]),
      .in2   (rows[4*g+2]),
      .in3   (rows[4*g+3]),
      .sum   (level1_sum[g]),
      .carry (level1_carry[g])
    );
  end

  upb_compressor_4to2 #(.WIDTH(48)) u_level2_a (
    .in0   (level1_sum[0]),
    .in1   (level1_carry[0]),
    .in2   (level1_sum[1]),
    .in3   (level1_carry[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  upb_compressor_3to2 #(.WIDTH(48)) u_level2_b (
    .in0   (level1_sum[2]),
    .in1   (level1_carry[2]),
    .in2   (rows[12]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  upb_compressor_4to2 #(.WIDTH(48)) u_level3 (
    .in0   (level2_sum[0]),
    .in1   (level2_carry[0]),
    .in2   (level2_sum[1]),
    .in3   (level2_carry[1]),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Stage 1 registers
  // Carry bits 0 to 5 and 7 are always zero for this row layout, so they are not stored.
  logic [47:0] s1_sum;
  logic [47:8] s1_carry_upper;
  logic s1_carry_6;
  logic [47:0] s1_carry;
  logic [9:0] s1_exponent;  // ea + eb - 127, two's complement
  logic s1_sign, s1_nan, s1_inf, s1_zero;

  always_ff @(posedge clk) begin
    if (en) begin
      s1_sum <= tree_sum;
      s1_carry_upper <= tree_carry[47:8];
      s1_carry_6 <= tree_carry[6];
      s1_exponent <= {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd127;
      s1_sign <= a[31] ^ b[31];
      s1_nan <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
      s1_inf <= a_inf | b_inf;
      s1_zero <= a_zero | b_zero;
    end
  end

  // ==========================================================================
  // STAGE 2: FINAL ADDER AND STICKY
  // ==========================================================================

  assign s1_carry = {s1_carry_upper, 1'b0, s1_carry_6, 6'd0};

  // The product is split at bit 22. Below it only the carry and a zero test are needed, so the
  // low part is a Brent-Kung up-sweep (Delay Analysis of Parallel-Prefix Adders, section 3:
  // fan-out 2, fewest cells, short wires). The upper 26 bits use a Han-Carlson tree (same paper,
  // section 5), which halves the wiring tracks of Kogge-Stone at the cost of one level that this
  // stage can afford. The low carry joins after the upper tree, as in the two-level scheme of
  // Implementation of a Parallel Prefix Adder Based on Kogge-Stone Tree, section IV.
  logic low_carry;
  logic [21:0] zero_test;
  logic low_sticky;
  logic [25:0] product_high;

  upb_prefix_carry #(.WIDTH(22)) u_low_carry (
    .a         (s1_sum[21:0]),
    .b         (s1_carry[21:0]),
    .carry_out (low_carry)
  );

  // Zero test without carries: the low sum is zero exactly when every half sum equals the OR of the pair below it.
  assign zero_test = (s1_sum[21:0] ^ s1_carry[21:0]) ^ {s1_sum[20:0] | s1_carry[20:0], 1'b0};
  assign low_sticky = |zero_test;

  upb_prefix_adder #(.WIDTH(26), .TREE("HAN_CARLSON")) u_high_adder (
    .a         (s1_sum[47:22]),
    .b         (s1_carry[47:22]),
    .carry_in  (low_carry),
    .sum       (product_high),
    .carry_out ()
  );

  // Stage 2 registers
  logic [25:0] s2_product;  // product bits 47:22
  logic s2_sticky;
  logic [9:0] s2_exponent;
  logic s2_sign, s2_nan, s2_inf, s2_zero;

  always_ff @(posedge clk) begin
    if (en) begin
      s2_product <= product_high;
      s2_sticky <= low_sticky;
      s2_exponent <= s1_exponent;
      s2_sign <= s1_sign;
      s2_nan <= s1_nan;
      s2_inf <= s1_inf;
      s2_zero <= s1_zero;
    end
  end

  // ==========================================================================
  // STAGE 3: NORMALIZE, ROUND, PACK
  // ==========================================================================

  logic high_product;
  logic [23:0] mantissa;
  logic round_bit, sticky, round_up;
  logic [23:0] rounded;
  logic round_carry;
  logic [9:0] exponent;

  assign high_product = s2_product[25];
  assign mantissa = high_product ? s2_product[25:2] : s2_product[24:1];
  assign round_bit = high_product ? s2_product[1] : s2_product[0];
  assign sticky = s2_sticky | (high_product & s2_product[0]);
  assign round_up = round_bit & (sticky | mantissa[0]);

  upb_prefix_adder #(.WIDTH(24), .TREE("SKLANSKY")) u_round (
    .a         (mantissa),
    .b         (24'd0),
    .carry_in  (round_up),
    .sum       (rounded),
    .carry_out (round_carry)
  );

  assign exponent = s2_exponent + {9'd0, high_product} + {9'd0, round_carry};

  always_comb begin
    if (s2_nan) begin
      result = QUIET_NAN;
    end else if (s2_inf) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero || exponent[9] || exponent == 10'd0) begin
      result = {s2_sign, 31'd0};
    end else if (exponent >= 10'd255) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
