// Three-stage FP32 adder and subtracter, rounding to nearest even.
module upb_fadd (
  input  logic        clk,
  input  logic        en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        negate_b,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // STAGE 1: CLASSIFY, ORDER BY MAGNITUDE, ALIGN
  // ==========================================================================

  logic sign_a, sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic a_zero, a_inf, a_nan;
  logic b_zero, b_inf, b_nan;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic swap;

  assign sign_a = a[31];
  assign sign_b = b[31] ^ negate_b;
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign a_zero = exponent_a == 8'd0;
  assign b_zero = exponent_b == 8'd0;
  assign a_inf = exponent_a == 8'hFF && a[22:0] == '0;
  assign b_inf = exponent_b == 8'hFF && b[22:0] == '0;
  assign a_nan = exponent_a == 8'hFF && a[22:0] != '0;
  assign b_nan = exponent_b == 8'hFF && b[22:0] != '0;

  // Subnormals read as zero, so their fraction is cleared before the comparison.
  assign magnitude_a = {exponent_a, a_zero ? 23'd0 : a[22:0]};
  assign magnitude_b = {exponent_b, b_zero ? 23'd0 : b[22:0]};

  // Swap when |b| > |a|, taken from the carry of b + ~a
  upb_prefix_carry #(.WIDTH(31)) u_compare (
    .a         (magnitude_b),
    .b         (~magnitude_a),
    .carry_out (swap)
  );

  // Alignment shift
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] shift;
  logic [23:0] big_mantissa;
  logic [23:0] small_mantissa;
  logic [25:0] aligned;
  logic [23:0] lost_mask;
  logic sticky;

  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign shift = swap ? difference_ba : difference_ab;
  assign big_mantissa = swap ? {~b_zero, magnitude_b[22:0]} : {~a_zero, magnitude_a[22:0]};
  assign small_mantissa = swap ? {~a_zero, magnitude_a[22:0]} : {~b_zero, magnitude_b[22:0]};
  assign aligned = (shift[7:5] != 3'd0) ? 26'd0 : ({small_mantissa, 2'b00} >> shift[4:0]);

  // Sticky from the bits that fall below the round position, decoded from the shift in parallel with the shifter.
  for (genvar k = 0; k < 24; k++) begin : g_lost
    assign lost_mask[k] = shift > 8'(k + 2);
  end
  assign sticky = |(small_mantissa & lost_mask);

  // Stage 1 registers
  logic [23:0] s1_big;
  logic [25:0] s1_small;
  logic s1_sticky;
  logic s1_subtract;
  logic [7:0] s1_exponent;
  logic s1_sign;
  logic s1_nan, s1_inf, s1_inf_sign;

  always_ff @(posedge clk) begin
    if (en) begin
      s1_big <= big_mantissa;
      s1_small <= aligned;
      s1_sticky <= sticky;
      s1_subtract <= sign_a ^ sign_b;
      s1_exponent <= swap ? exponent_b : exponent_a;
      s1_sign <= swap ? sign_b : sign_a;
      s1_nan <= a_nan | b_nan | (a_inf & b_inf & (sign_a ^ sign_b));
      s1_inf <= a_inf | b_inf;
      s1_inf_sign <= a_inf ? sign_a : sign_b;
    end
  end

  // ==========================================================================
  // STAGE 2: MANTISSA ADD AND LEADING-ZERO COUNT
  // ==========================================================================

  // Frame of 28 bits: carry, 24 mantissa bits, guard, round, sticky.
  logic [27:0] big_frame;
  logic [27:0] small_frame;
  logic [27:0] frame_sum;
  logic [4:0] leading_zeros;

  assign big_frame = {1'b0, s1_big, 3'b000};
  assign small_frame = {1'b0, s1_small, s1_sticky} ^ {28{s1_subtract}};

  // The leading-zero count waits on the top sum bits, so this adder uses Kogge-Stone (Delay Analysis
  // of Parallel-Prefix Adders, section 2): fewest levels at fan-out 2, and at 28 bits its longest
  // wire spans only 16 columns of a narrow datapath.
  upb_prefix_adder #(.WIDTH(28), .TREE("KOGGE_STONE")) u_mantissa_adder (
    .a         (big_frame),
    .b         (small_frame),
    .carry_in  (s1_subtract),
    .sum       (frame_sum),
    .carry_out ()
  );

  upb_leading_zeros #(.WIDTH(28)) u_leading_zeros (
    .value (frame_sum),
    .count (leading_zeros)
  );

  // Stage 2 registers
  logic [27:0] s2_sum;
  logic [4:0] s2_leading_zeros;
  logic [4:0] s2_shift_upper;  // copy of the count for the upper half of the shifter
  logic [4:0] s2_shift_lower;  // copy of the count for the lower half of the shifter
  logic s2_zero;
  logic s2_subtract;
  logic [7:0] s2_exponent;
  logic s2_sign;
  logic s2_nan, s2_inf, s2_inf_sign;

  always_ff @(posedge clk) begin
    if (en) begin
      s2_sum <= frame_sum;
      s2_leading_zeros <= leading_zeros;
      s2_shift_upper <= leading_zeros;
      s2_shift_lower <= leading_zeros;
      s2_zero <= frame_sum == 28'd0;
      s2_subtract <= s1_subtract;
      s2_exponent <= s1_exponent;
      s2_sign <= s1_sign;
      s2_nan <= s1_nan;
      s2_inf <= s1_inf;
      s2_inf_sign <= s1_inf_sign;
    end
  end

  // ==========================================================================
  // STAGE 3: NORMALIZE, ROUND, PACK
  // ==========================================================================

  logic [27:0] shifted_upper;
  logic [27:0] shifted_lower;
  logic [27:0] normalized;
  logic [23:0] mantissa;
  logic round_bit, round_sticky, round_up;
  logic [23:0] rounded;
  logic round_carry;

  // Each count bit would drive 28 shifter inputs, so the count is registered three times and each
  // copy drives half of the shifter or the exponent.
  assign shifted_upper = s2_sum << s2_shift_upper;
  assign shifted_lower = s2_sum << s2_shift_lower;
  assign normalized = {shifted_upper[27:14], shifted_lower[13:0]};
  assign mantissa = normalized[27:4];
  assign round_bit = normalized[3];
  assign round_sticky = |normalized[2:0];
  assign round_up = round_bit & (round_sticky | mantissa[0]);

  upb_prefix_adder #(.WIDTH(24), .TREE("SKLANSKY")) u_round (
    .a         (mantissa),
    .b         (24'd0),
    .carry_in  (round_up),
    .sum       (rounded),
    .carry_out (round_carry)
  );

  // Exponent and range for both values of the rounding carry
  // They are formed beside the shifter, so that the carry only selects between them.
  logic [9:0] exponent_plain;
  logic [9:0] exponent_carry;
  logic underflow_plain, underflow_carry;
  logic overflow_plain, overflow_carry;
  logic [7:0] exponent;
  logic underflow;
  logic overflow;

  assign exponent_plain = {2'b00, s2_exponent} + 10'd1 - {5'd0, s2_leading_zeros};
  assign exponent_carry = {2'b00, s2_exponent} + 10'd2 - {5'd0, s2_leading_zeros};
  assign underflow_plain = exponent_plain[9] || exponent_plain == 10'd0;
  assign underflow_carry = exponent_carry[9] || exponent_carry == 10'd0;
  assign overflow_plain = exponent_plain >= 10'd255;
  assign overflow_carry = exponent_carry >= 10'd255;
  assign exponent = round_carry ? exponent_carry[7:0] : exponent_plain[7:0];
  assign underflow = round_carry ? underflow_carry : underflow_plain;
  assign overflow = round_carry ? overflow_carry : overflow_plain;

  // Packing
  // A rounding carry leaves the rounded fraction at zero, which is also the fraction of every
  // special result it can lead to, so the fraction is selected without the carry.
  logic result_sign;
  logic [7:0] result_exponent;
  logic fraction_kept;
  logic [22:0] result_fraction;

  assign fraction_kept = ~s2_inf & ~s2_zero & ~underflow_plain & ~overflow_plain;
  assign result_fraction = s2_nan ? QUIET_NAN[22:0] : (fraction_kept ? rounded[22:0] : 23'd0);

  // An exact zero sum is +0 unless both addends were -0, which only an effective addition can give.
  always_comb begin
    if (s2_nan) begin
      result_sign = QUIET_NAN[31];
    end else if (s2_inf) begin
      result_sign = s2_inf_sign;
    end else if (s2_zero) begin
      result_sign = s2_sign & ~s2_subtract;
    end else begin
      result_sign = s2_sign;
    end
  end

  always_comb begin
    if (s2_nan || s2_inf) begin
      result_exponent = 8'hFF;
    end else if (s2_zero || underflow) begin
      result_exponent = 8'h00;
    end else if (overflow) begin
      result_exponent = 8'hFF;
    end else begin
      result_exponent = exponent;
    end
  end

  assign result = {result_sign, result_exponent, result_fraction};

endmodule
