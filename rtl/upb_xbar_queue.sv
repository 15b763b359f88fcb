// Request queue of one crossbar requester, written straight into its head entry when empty.
module upb_xbar_queue #(
  parameter int KEY_W = 4,
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [KEY_W-1:0] push_key,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [KEY_W-1:0] head_key,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [KEY_W-1:0]   key_store  [DEPTH];
  logic [WIDTH-1:0]   data_store [DEPTH];
  logic [DEPTH-1:0]   read_select;         // one-hot head entry
  logic [DEPTH-1:0]   write_select;        // one-hot next free entry
  logic [DEPTH-1:0]   open;                // write_select while not full
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [DEPTH-1:0]   write_next;
  logic [KEY_W-1:0]   second_key;
  logic               fills;               // full after this cycle unless popped

  // ENTRIES
  // The free entry under the write pointer takes the input in every cycle, so that its load
  // enable comes from a flop and never waits for push.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (open[i]) begin
        key_store[i] <= push_key;
        data_store[i] <= push_data;
      end
    end
  end

  // HEAD
  // A pop moves only the one-hot read pointer. The arbiters decode a copy of the head's key that
  // is kept in its own register, so that arbitration starts from a flop.
  always_comb begin
    head_data = '0;
    second_key = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_select[i]}} & data_store[i]);
      second_key = second_key | ({KEY_W{read_select[(i + DEPTH - 1) % DEPTH]}} & key_store[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_key <= (count > COUNT_W'(1)) ? second_key : push_key;
    end else if (!head_valid) begin
      head_key <= push_key;
    end
  end

  // POINTERS
  // Pop is the late input, so it only picks between terms built from flops and push.
  assign count_next = pop ? count + COUNT_W'(push) - COUNT_W'(1) : count + COUNT_W'(push);
  assign write_next = push ? {write_select[DEPTH-2:0], write_select[DEPTH-1]} : write_select;
  assign fills = (count == COUNT_W'(DEPTH)) || (push && count == COUNT_W'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      count <= '0;
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
      open <= DEPTH'(1);
    end else begin
      head_valid <= push || (count > COUNT_W'(1)) || (head_valid && !pop);
      count <= count_next;
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      write_select <= write_next;
      open <= (fills && !pop) ? '0 : write_next;
    end
  end

endmodule
