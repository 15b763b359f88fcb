// Flop-based first-in first-out queue with a power-of-two depth.
module upb_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PTR_W:0]   write_ptr;
  logic [PTR_W:0]   read_ptr;
  logic             full;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr[PTR_W-1:0]] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  assign head_valid = write_ptr != read_ptr;
  assign full = (write_ptr[PTR_W-1:0] == read_ptr[PTR_W-1:0]) && (write_ptr[PTR_W] != read_ptr[PTR_W]);
  assign head_data = store[read_ptr[PTR_W-1:0]];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full && !pop)) else $error("upb_fifo: push into a full queue");
      assert (!(pop && !head_valid)) else $error("upb_fifo: pop from an empty queue");
    end
  end

endmodule
