// Request queue of one crossbar requester, written straight into its head when empty.
module upb_xbar_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int TAIL = DEPTH - 1;
  localparam int POINTER_W = $clog2(TAIL);
  localparam int COUNT_W = $clog2(TAIL + 1);

  logic [WIDTH-1:0]     head;
  logic [WIDTH-1:0]     tail [TAIL];
  logic [POINTER_W-1:0] tail_read;
  logic [POINTER_W-1:0] tail_write;
  logic [COUNT_W-1:0]   tail_count;
  logic [WIDTH-1:0]     tail_out;
  logic                 tail_push;
  logic                 tail_pop;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(TAIL - 1) ? '0 : pointer + POINTER_W'(1);
  endfunction

  // TAIL
  // A push behind a valid head is written at the tail pointer whether or not pop takes the
  // head, so the write enables stay off the late pop path. The pointer moves only when the
  // entry really stays in the tail.
  assign tail_push = push && head_valid && !(pop && tail_count == '0);
  assign tail_pop = pop && tail_count != '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAIL; i++) begin
      if (push && head_valid && tail_write == POINTER_W'(i)) begin
        tail[i] <= push_data;
      end
    end
  end

  // The pointer can hold codes beyond the last entry, which are never used. They select the
  // last entry, so that no read leaves the array.
  always_comb begin
    tail_out = tail[TAIL-1];
    for (int i = 0; i < TAIL - 1; i++) begin
      if (tail_read == POINTER_W'(i)) begin
        tail_out = tail[i];
      end
    end
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (pop) begin
      head <= tail_count != '0 ? tail_out : push_data;
    end else if (!head_valid) begin
      head <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_read <= '0;
      tail_write <= '0;
      tail_count <= '0;
    end else begin
      head_valid <= push || (head_valid && !(pop && tail_count == '0));
      if (tail_pop) begin
        tail_read <= advance(tail_read);
      end
      if (tail_push) begin
        tail_write <= advance(tail_write);
      end
      tail_count <= tail_count + COUNT_W'(tail_push) - COUNT_W'(tail_pop);
    end
  end

  assign head_data = head;

endmodule
