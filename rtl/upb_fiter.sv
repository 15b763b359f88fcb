// Radix-4 digit-recurrence FP32 reciprocal and square root, correctly rounded to nearest even.
module upb_fiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        op,          // 0 reciprocal, 1 square root
  input  logic [31:0] operand,
  output logic        busy,
  output logic        out_valid,
  output logic [31:0] out_result,
  input  logic        out_ack
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Residual w is kept in carry-save form, 28 bits with 2 integer bits, scaled so that 1.0 = 2^26.
  // The root (or quotient) Q and its companion Q - ulp are kept in the same scale for on-the-fly
  // conversion, 27 bits.

  // ==========================================================================
  // SETUP
  // ==========================================================================

  logic operand_sign;
  logic [7:0] operand_exponent;
  logic [22:0] operand_fraction;
  logic operand_zero, operand_inf, operand_nan;

  assign operand_sign = operand[31];
  assign operand_exponent = operand[30:23];
  assign operand_fraction = operand[22:0];
  assign operand_zero = operand_exponent == 8'd0;
  assign operand_inf = operand_exponent == 8'hFF && operand_fraction == '0;
  assign operand_nan = operand_exponent == 8'hFF && operand_fraction != '0;

  // First two root digits from a table
  // The square root starts at digit 3 with S[2] = root_start / 16 and w[2] = 16 * (x - S[2]^2), where
  // x = 1.f / 4 for an odd biased exponent and 1.f / 2 for an even one. The selection constants below
  // hold for the square root only from digit 3 on, which is why two digits come from this table.
  logic [4:0] root_start;
  logic [5:0] square_offset;  // -(root_start^2) mod 64, placed at bit 22 of the carry row

  always_comb begin
    case ({operand_exponent[0], operand_fraction[22:19]})
      5'h00: root_start = 5'd11;
      5'h01, 5'h02, 5'h03: root_start = 5'd12;
      5'h04, 5'h05, 5'h06: root_start = 5'd13;
      5'h07, 5'h08, 5'h09: root_start = 5'd14;
      5'h0A, 5'h0B, 5'h0C, 5'h0D: root_start = 5'd15;
      5'h0E, 5'h0F: root_start = 5'd16;
      5'h10, 5'h11: root_start = 5'd8;
      5'h12, 5'h13, 5'h14, 5'h15, 5'h16: root_start = 5'd9;
      5'h17, 5'h18, 5'h19, 5'h1A, 5'h1B: root_start = 5'd10;
      default: root_start = 5'd11;
    endcase
  end

  always_comb begin
    case (root_start)
      5'd9: square_offset = 6'd47;
      5'd10: square_offset = 6'd28;
      5'd11: square_offset = 6'd7;
      5'd12: square_offset = 6'd48;
      5'd13: square_offset = 6'd23;
      5'd14: square_offset = 6'd60;
      5'd15: square_offset = 6'd31;
      default: square_offset = 6'd0;
    endcase
  end

  logic [27:0] start_sum;
  logic [27:0] start_carry;
  logic [26:0] start_root;
  logic [26:0] start_root_minus;
  logic [12:0] start_position;
  logic [8:0] start_exponent;
  logic start_nan, start_inf, start_zero;

  always_comb begin
    if (op) begin
      start_sum = operand_exponent[0] ? {operand_fraction, 5'd0} : {operand_fraction[21:0], 6'd0};
      start_carry = {square_offset, 22'd0};
      start_root = {root_start, 22'd0};
      start_root_minus = {root_start - 5'd1, 22'd0};
      start_position = 13'b0_0100_0000_0000;
      start_exponent = (9'({1'b0, operand_exponent} + 9'd127) >> 1) - 9'd1;
      start_nan = operand_nan | (operand_sign & ~operand_zero);
      start_inf = operand_inf;
      start_zero = operand_zero;
    end else begin
      start_sum = 28'h100_0000;  // w[0] = 1/4, so that Q = 1 / (2 * 1.f)
      start_carry = '0;
      start_root = '0;
      start_root_minus = '0;
      start_position = 13'b1_0000_0000_0000;
      start_exponent = 9'd253 - {1'b0, operand_exponent};
      start_nan = operand_nan;
      start_inf = operand_zero;
      start_zero = operand_inf;
    end
  end

  // ==========================================================================
  // STATE
  // ==========================================================================

  logic [12:0] position;  // one-hot, bit p means the next digit weighs 4^(p-13)
  logic finishing;
  logic square_root;
  logic result_sign;
  logic result_nan, result_inf, result_zero;
  logic [8:0] exponent_base;  // two's complement, -1 to 252
  logic [22:0] divisor;  // fraction of d = 1.f / 2
  logic [27:0] residual_sum;
  logic [27:3] carry_upper;
  logic carry_lsb;
  logic [27:0] residual_carry;
  logic [26:0] root;
  logic [26:0] root_minus;

  assign residual_carry = {carry_upper, 2'b00, carry_lsb};

  // ==========================================================================
  // DIGIT SELECTION
  // ==========================================================================

  logic [7:0] estimate_sum;
  logic [7:0] estimate_carry;
  logic signed [7:0] estimate;
  logic [3:0] row;
  logic signed [7:0] outer_threshold;
  logic signed [7:0] inner_threshold;

  // Estimate of 4w for the reciprocal and of 2w for the square root, in units of 1/32
  assign estimate_sum = square_root ? residual_sum[27:20] : residual_sum[26:19];
  assign estimate_carry = square_root ? residual_carry[27:20] : residual_carry[26:19];
  assign estimate = estimate_sum + estimate_carry;

  // Row from the divisor, or from the partial root for the square root (row 8 holds S = 1)
  always_comb begin
    if (!square_root) begin
      row = {1'b0, divisor[22:20]};
    end else if (root[26]) begin
      row = 4'd8;
    end else begin
      row = {1'b0, root[24:22]};
    end
  end

  // Digits 2 and -2 lie beyond +-outer_threshold, digits 1 and -1 beyond +-(8 + row). The values fit
  // both the quotient residual bound (2/3 d) and the root bound from digit 3 on, with 5 fraction bits.
  always_comb begin
    case (row)
      4'd0: outer_threshold = 8'sd25;
      4'd1: outer_threshold = 8'sd28;
      4'd2: outer_threshold = 8'sd31;
      4'd3: outer_threshold = 8'sd34;
      4'd4: outer_threshold = 8'sd37;
      4'd5: outer_threshold = 8'sd40;
      4'd6: outer_threshold = 8'sd43;
      4'd7: outer_threshold = 8'sd46;
      default: outer_threshold = 8'sd48;
    endcase
  end
  assign inner_threshold = 8'sd8 + signed'({4'd0, row});

  logic digit_positive, digit_negative, digit_double;

  assign digit_positive = estimate >= inner_threshold;
  assign digit_negative = estimate < -inner_threshold;
  assign digit_double = (estimate >= outer_threshold) | (estimate < -outer_threshold);

  // ==========================================================================
  // RESIDUAL UPDATE
  // ==========================================================================

  logic [29:0] unit;  // weight of the digit being selected
  logic [29:0] root_term;
  logic [29:0] root_tail;
  logic [29:0] root_multiple;
  logic [29:0] divisor_multiple;
  logic [29:0] multiple;
  logic [29:0] addend;
  logic [29:0] shifted_sum;
  logic [29:0] shifted_carry;
  logic [27:0] next_sum;
  logic [26:0] next_majority;

  for (genvar p = 0; p < 13; p++) begin : g_unit
    assign unit[2*p] = position[p];
    assign unit[2*p+1] = 1'b0;
  end
  assign unit[29:26] = '0;

  // Square root: 2S + u, 4S + 4u, 2S' + 7u or 4S' + 12u, with S' = S - 4u the root minus one ulp
  assign root_term = digit_positive ? {2'b00, root, 1'b0} : {2'b00, root_minus, 1'b0};
  always_comb begin
    case ({digit_positive, digit_double})
      2'b10: root_tail = unit;
      2'b11: root_tail = unit << 1;
      2'b01: root_tail = (unit << 2) | (unit << 1);
      default: root_tail = (unit << 2) | (unit << 1) | unit;
    endcase
  end
  assign root_multiple = digit_double ? (root_term | root_tail) << 1 : (root_term | root_tail);

  assign divisor_multiple = digit_double ? {3'b000, 1'b1, divisor, 3'b000} : {4'b0000, 1'b1, divisor, 2'b00};
  assign multiple = square_root ? root_multiple : divisor_multiple;

  assign addend = digit_positive ? ~multiple : (digit_negative ? multiple : 30'd0);
  assign shifted_sum = {residual_sum, 2'b00};
  assign shifted_carry = {residual_carry, 2'b00};

  // Only the low 28 bits are kept, since |w| < 2 after every step. Carry bits 1 and 2 are always
  // zero because the shifted rows end in two zeros, so they are not stored.
  assign next_sum = shifted_sum[27:0] ^ shifted_carry[27:0] ^ addend[27:0];
  assign next_majority = (shifted_sum[26:0] & shifted_carry[26:0]) | (shifted_sum[26:0] & addend[26:0]) | (shifted_carry[26:0] & addend[26:0]);

  // On-the-fly conversion of the digit into Q and Q - ulp
  logic [26:0] next_root;
  logic [26:0] next_root_minus;

  always_comb begin
    if (digit_positive) begin
      next_root = root | (digit_double ? unit[26:0] << 1 : unit[26:0]);
      next_root_minus = root | (digit_double ? unit[26:0] : 27'd0);
    end else if (digit_negative) begin
      next_root = root_minus | (digit_double ? unit[26:0] << 1 : (unit[26:0] << 1) | unit[26:0]);
      next_root_minus = root_minus | (digit_double ? unit[26:0] : unit[26:0] << 1);
    end else begin
      next_root = root;
      next_root_minus = root_minus | (unit[26:0] << 1) | unit[26:0];
    end
  end

  // ==========================================================================
  // FINAL REMAINDER AND ROUNDING
  // ==========================================================================

  logic low_carry;
  logic remainder_negative;
  logic [27:0] zero_test;
  logic remainder_nonzero;
  logic [31:0] final_result;
  logic [26:0] candidate [2];
  logic [31:0] candidate_result [2];

  upb_prefix_carry #(.WIDTH(27)) u_remainder_sign (
    .a         (residual_sum[26:0]),
    .b         (residual_carry[26:0]),
    .carry_out (low_carry)
  );
  assign remainder_negative = residual_sum[27] ^ residual_carry[27] ^ low_carry;

  // Zero test without carries, as in the multiplier
  assign zero_test = (residual_sum ^ residual_carry) ^ {residual_sum[26:0] | residual_carry[26:0], 1'b0};
  assign remainder_nonzero = |zero_test;

  // A negative remainder means Q overshot, so Q - ulp is the truncated result. Both are rounded
  // while the remainder's sign resolves, and the sign only picks one of the two packed results.
  assign candidate[0] = root;
  assign candidate[1] = root_minus;

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic top;
    logic [23:0] mantissa;
    logic round_bit, sticky, round_up;
    logic [23:0] rounded;
    logic round_carry;
    logic [8:0] exponent_plain;
    logic [8:0] exponent_carry;
    logic [8:0] exponent;

    assign top = candidate[c][25];
    assign mantissa = top ? candidate[c][25:2] : candidate[c][24:1];
    assign round_bit = top ? candidate[c][1] : candidate[c][0];
    assign sticky = remainder_nonzero | (top & candidate[c][0]);
    assign round_up = round_bit & (sticky | mantissa[0]);

    upb_prefix_adder #(.WIDTH(24), .TREE("SKLANSKY")) u_round (
      .a         (mantissa),
      .b         (24'd0),
      .carry_in  (round_up),
      .sum       (rounded),
      .carry_out (round_carry)
    );

    assign exponent_plain = exponent_base + {8'd0, top};
    assign exponent_carry = exponent_base + {8'd0, top} + 9'd1;
    assign exponent = round_carry ? exponent_carry : exponent_plain;

    // Neither operation can overflow, and only the reciprocal can fall below the normal range.
    always_comb begin
      if (result_nan) begin
        candidate_result[c] = QUIET_NAN;
      end else if (result_inf) begin
        candidate_result[c] = {result_sign, 8'hFF, 23'd0};
      end else if (result_zero || exponent[8] || exponent == 9'd0) begin
        candidate_result[c] = {result_sign, 31'd0};
      end else begin
        candidate_result[c] = {result_sign, exponent[7:0], rounded[22:0]};
      end
    end
  end

  assign final_result = remainder_negative ? candidate_result[1] : candidate_result[0];

  // ==========================================================================
  // REGISTERS
  // ==========================================================================

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      finishing <= 1'b0;
      out_valid <= 1'b0;
    end else if (start) begin
      position <= start_position;
      finishing <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      position <= position >> 1;
      finishing <= position[0];
      if (finishing) begin
        out_valid <= 1'b1;
      end else if (out_ack) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign busy = (position != '0) | finishing | out_valid;

  // Datapath, qualified by the control state above
  always_ff @(posedge clk) begin
    if (start) begin
      square_root <= op;
      result_sign <= operand_sign;
      result_nan <= start_nan;
      result_inf <= start_inf;
      result_zero <= start_zero;
      exponent_base <= start_exponent;
      divisor <= operand_fraction;
      residual_sum <= start_sum;
      carry_upper <= start_carry[27:3];
      carry_lsb <= start_carry[0];
      root <= start_root;
      root_minus <= start_root_minus;
    end else if (position != '0) begin
      residual_sum <= next_sum;
      carry_upper <= next_majority[26:2];
      carry_lsb <= digit_positive;
      root <= next_root;
      root_minus <= next_root_minus;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      out_result <= final_result;
    end
  end

endmodule
