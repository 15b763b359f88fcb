// Credit return and missing-credit check for one input stream queue.
module upb_stream_credit #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic beat,
  input  logic pop,
  output logic accept,
  output logic drop,
  output logic credit
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] granted;  // credits the sender holds or has in flight
  logic [COUNT_W-1:0] owed;     // free entries not yet returned as credits
  logic               send;

  assign accept = beat && (granted != '0);
  assign drop = beat && (granted == '0);
  assign send = owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
      owed <= '0;
      credit <= 1'b0;
    end else begin
      credit <= send;
      owed <= owed + (start ? COUNT_W'(DEPTH) : '0) + COUNT_W'(pop) - COUNT_W'(send);
      granted <= granted + COUNT_W'(send) - COUNT_W'(accept);
    end
  end

endmodule
