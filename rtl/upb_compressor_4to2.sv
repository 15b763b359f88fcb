// Row-wide 4:2 compressor that reduces four addends to a sum and a carry row.
module upb_compressor_4to2 #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-2:0] lateral;
  logic [WIDTH-1:0] lateral_in;
  logic [WIDTH-2:0] second_carry;

  // FIRST FULL-ADDER ROW
  // The lateral carry depends only on in0..in2, so it never ripples across more than one column.
  assign first_sum = in0 ^ in1 ^ in2;
  assign lateral = (in0[WIDTH-2:0] & in1[WIDTH-2:0]) | (in0[WIDTH-2:0] & in2[WIDTH-2:0]) | (in1[WIDTH-2:0] & in2[WIDTH-2:0]);
  assign lateral_in = {lateral, 1'b0};

  // SECOND FULL-ADDER ROW
  assign sum = first_sum ^ in3 ^ lateral_in;
  assign second_carry = (first_sum[WIDTH-2:0] & in3[WIDTH-2:0]) | (first_sum[WIDTH-2:0] & lateral_in[WIDTH-2:0]) | (in3[WIDTH-2:0] & lateral_in[WIDTH-2:0]);
  assign carry = {second_carry, 1'b0};

endmodule
