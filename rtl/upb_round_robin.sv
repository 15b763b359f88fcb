// Round-robin arbiter whose priority starts just above the last grant.
module upb_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:1] above_last;    // requesters above the last grant
  logic [N-1:0] masked;
  logic [N-1:0] masked_below;
  logic [N-1:0] request_below;

  // FIRST REQUEST IN EACH ORDER
  // Each position ORs its lower bits on its own, so that synthesis builds a tree per bit
  // rather than one ripple chain through all requesters.
  assign masked = request & {above_last, 1'b0};

  always_comb begin
    for (int i = 0; i < N; i++) begin
      masked_below[i] = 1'b0;
      request_below[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        masked_below[i] = masked_below[i] | masked[j];
        request_below[i] = request_below[i] | request[j];
      end
    end
  end

  assign grant = (|masked) ? (masked & ~masked_below) : (request & ~request_below);

  // PRIORITY UPDATE
  // The positions above the grant are the same prefix terms that chose it, so the update does
  // not wait for the grant, which drives the wide data muxes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (|request) begin
      above_last <= (|masked) ? masked_below[N-1:1] : request_below[N-1:1];
    end
  end

endmodule
