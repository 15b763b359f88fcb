// Queue of ready leaves, one entry per particle block so that it cannot overflow.
module upb_leaf_queue
  import upb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              push,
  input  logic [SLOT_W-1:0] push_slot,
  input  logic              pop,
  output logic              head_valid,
  output logic [SLOT_W-1:0] head_slot
);

  upb_fifo #(.WIDTH(SLOT_W), .DEPTH(BLOCKS)) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (push_slot),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_slot)
  );

endmodule
