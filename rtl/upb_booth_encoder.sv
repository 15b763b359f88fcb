// Radix-4 Booth recoding of one multiplier bit triple into select signals.
module upb_booth_encoder (
  input  logic [2:0] triple,  // {y[2k+1], y[2k], y[2k-1]}
  output logic       one,
  output logic       two,
  output logic       negative
);

  assign one = triple[1] ^ triple[0];
  assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
  assign negative = triple[2];

endmodule
