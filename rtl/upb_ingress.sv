// Descriptor and particle ingress: credit queues, particle blocks and leaf matching.
module upb_ingress
  import upb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // descriptor stream
  input  logic                nd_tvalid,
  input  logic [127:0]        nd_tdata,
  input  logic [SLOT_W-1:0]   nd_tuser,
  output logic                nd_credit,

  // particle stream
  input  logic                pt_tvalid,
  input  logic [127:0]        pt_tdata,
  input  logic                pt_tlast,
  output logic                pt_credit,

  // particle writes through the crossbar
  output logic                pw_valid,
  output logic [8:0]          pw_index,
  output logic [127:0]        pw_data,
  input  logic                pw_credit,

  // node table write, registered in the node table
  output logic                table_write,
  output logic [SLOT_W-1:0]   table_slot,
  output logic [127:0]        table_data,
  input  logic                table_hold,

  // arrival at the scoreboard
  output logic                arrive_valid,
  output logic [SLOT_W-1:0]   arrive_slot,
  output logic [COUNT_W-1:0]  arrive_count,
  output logic                arrive_leaf,

  // ready leaf to the leaf queue
  output logic                leaf_valid,
  output logic [SLOT_W-1:0]   leaf_slot,

  // block free from the packer
  input  logic                free_valid,
  input  logic [BLOCK_W-1:0]  free_block,

  // status and events
  output logic                idle,
  output logic                particle_event,
  output logic                err_group_mismatch,
  output logic                err_nd_no_credit,
  output logic                err_pt_no_credit
);

  localparam int QUEUE_DEPTH = 8;

  // PORT REGISTERS
  logic                nd_valid_q;
  logic [127:0]        nd_data_q;
  logic [SLOT_W-1:0]   nd_slot_q;
  logic                pt_valid_q;
  logic [127:0]        pt_data_q;
  logic                pt_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nd_valid_q <= 1'b0;
      pt_valid_q <= 1'b0;
    end else begin
      nd_valid_q <= nd_tvalid;
      pt_valid_q <= pt_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    nd_data_q <= nd_tdata;
    nd_slot_q <= nd_tuser;
    pt_data_q <= pt_tdata;
    pt_last_q <= pt_tlast;
  end

  // INITIAL CREDITS
  // The first credit leaves five cycles after the local reset ends, which puts it more than
  // eight cycles after core_rst_n rises at the pin.
  logic [2:0] start_count;
  logic       credit_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (start_count != 3'd4) begin
      start_count <= start_count + 1'b1;
    end
  end

  assign credit_start = start_count == 3'd3;

  // DESCRIPTOR QUEUE
  logic                nd_accept;
  logic                nd_drop;
  logic                nd_pop;
  logic                nd_head_valid;
  logic [136:0]        nd_head;
  logic [127:0]        head_desc;
  logic [SLOT_W-1:0]   head_slot;
  logic                head_leaf;
  logic [COUNT_W-1:0]  head_count;

  upb_stream_credit #(.DEPTH(QUEUE_DEPTH)) u_nd_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (credit_start),
    .beat   (nd_valid_q),
    .pop    (nd_pop),
    .accept (nd_accept),
    .drop   (nd_drop),
    .credit (nd_credit)
  );

  upb_fifo #(.WIDTH(137), .DEPTH(QUEUE_DEPTH)) u_nd_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (nd_accept),
    .push_data  ({nd_slot_q, nd_data_q}),
    .pop        (nd_pop),
    .head_valid (nd_head_valid),
    .head_data  (nd_head)
  );

  assign head_desc = nd_head[127:0];
  assign head_slot = nd_head[136:128];
  assign head_leaf = head_desc[D_LEAF_BIT];
  assign head_count = head_desc[D_COUNT_LSB +: COUNT_W];

  // PARTICLE QUEUE
  logic                pt_accept;
  logic                pt_drop;
  logic                pt_pop;
  logic                pt_head_valid;
  logic [128:0]        pt_head;

  upb_stream_credit #(.DEPTH(QUEUE_DEPTH)) u_pt_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (credit_start),
    .beat   (pt_valid_q),
    .pop    (pt_pop),
    .accept (pt_accept),
    .drop   (pt_drop),
    .credit (pt_credit)
  );

  upb_fifo #(.WIDTH(129), .DEPTH(QUEUE_DEPTH)) u_pt_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (pt_accept),
    .push_data  ({pt_last_q, pt_data_q}),
    .pop        (pt_pop),
    .head_valid (pt_head_valid),
    .head_data  (pt_head)
  );

  // PARTICLE GROUPS
  // Blocks are taken in a fixed rotation, so the n-th group always sits in block n mod 64 and
  // groups meet their leaves by a pointer alone. A group holds its block from its first beat
  // on and ends at pt_tlast or at its eighth beat.
  logic [BLOCKS-1:0]   free_mask;
  logic [BLOCK_W-1:0]  alloc_block;
  logic [2:0]          beat_count;
  logic                in_group;
  logic [BLOCK_W-1:0]  beat_block;
  logic                group_end;
  logic [2:0]          pw_credits;

  assign in_group = beat_count != 3'd0;
  assign beat_block = in_group ? alloc_block - 1'b1 : alloc_block;
  assign pt_pop = pt_head_valid && (pw_credits != 3'd0) && (in_group || free_mask[alloc_block]);
  assign group_end = pt_head[128] || (beat_count == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask <= '1;
      alloc_block <= '0;
      beat_count <= '0;
      pw_credits <= 3'(XBAR_DEPTH);
    end else begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (pt_pop && !in_group && (alloc_block == BLOCK_W'(b))) begin
          free_mask[b] <= 1'b0;
        end else if (free_valid && (free_block == BLOCK_W'(b))) begin
          free_mask[b] <= 1'b1;
        end
      end
      if (pt_pop && !in_group) begin
        alloc_block <= alloc_block + 1'b1;
      end
      if (pt_pop) begin
        beat_count <= group_end ? 3'd0 : beat_count + 1'b1;
      end
      pw_credits <= pw_credits + 3'(pw_credit) - 3'(pt_pop);
    end
  end

  // PARTICLE WRITES
  // The crossbar registers these in its input queue. The row layout puts mass in the low word,
  // so the stream's mass word moves to the bottom.
  assign pw_valid = pt_pop;
  assign pw_index = {beat_block, beat_count};
  assign pw_data = {pt_head[95:0], pt_head[127:96]};

  // GROUP LENGTHS
  logic [COUNT_W-1:0]  group_length [BLOCKS];

  always_ff @(posedge clk) begin
    if (pt_pop && group_end) begin
      group_length[beat_block] <= {1'b0, beat_count} + 4'd1;
    end
  end

  // CLOSING GROUPS
  // A leaf may be dispatched only after its particles are in the buffer. Particle writes leave
  // the crossbar queue in order, so a group is complete once the credit of its last write is
  // back. At most XBAR_DEPTH groups can be waiting for that.
  logic [2:0]          writes_issued;
  logic [2:0]          writes_done;
  logic                closing_valid;
  logic [2:0]          closing_last;
  logic                group_close;
  logic [BLOCK_W:0]    closed_groups;
  logic [BLOCK_W:0]    matched_groups;
  logic                group_valid;
  logic                group_pop;
  logic [BLOCK_W-1:0]  match_block;
  logic [COUNT_W-1:0]  match_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_issued <= '0;
      writes_done <= '0;
    end else begin
      writes_issued <= writes_issued + 3'(pt_pop);
      writes_done <= writes_done + 3'(pw_credit);
    end
  end

  upb_fifo #(.WIDTH(3), .DEPTH(XBAR_DEPTH)) u_closing_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (pt_pop && group_end),
    .push_data  (writes_issued + 3'd1),
    .pop        (group_close),
    .head_valid (closing_valid),
    .head_data  (closing_last)
  );

  assign group_close = closing_valid && (closing_last == writes_done);

  // COMPLETE GROUPS
  // group_valid is registered from the next counts, to keep the compare off the pop path.
  logic [BLOCK_W:0]    closed_next;
  logic [BLOCK_W:0]    matched_next;

  assign closed_next = closed_groups + (BLOCK_W + 1)'(group_close);
  assign matched_next = matched_groups + (BLOCK_W + 1)'(group_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_groups <= '0;
      matched_groups <= '0;
      group_valid <= 1'b0;
    end else begin
      closed_groups <= closed_next;
      matched_groups <= matched_next;
      group_valid <= closed_next != matched_next;
    end
  end
  assign match_block = matched_groups[BLOCK_W-1:0];
  assign match_count = group_length[match_block];

  logic [COUNT_W-1:0]  leaf_length;

  // DESCRIPTOR ISSUE
  // A leaf descriptor waits at the queue head until the next complete group is there, which
  // pairs groups with leaves in order.
  assign nd_pop = nd_head_valid && !table_hold && (!head_leaf || group_valid);
  assign group_pop = nd_pop && head_leaf;

  // A leaf's entry carries its block as the first particle index and its group length as the count.
  assign table_write = nd_pop;
  assign table_slot = head_slot;
  assign table_data[95:0] = head_desc[95:0];
  assign table_data[D_FIRST_LSB +: SLOT_W] = head_leaf ? {match_block, 3'b000} : head_desc[D_FIRST_LSB +: SLOT_W];
  assign table_data[D_COUNT_LSB +: COUNT_W] = head_leaf ? match_count : head_count;
  assign table_data[127:D_LEVEL_LSB] = head_desc[127:D_LEVEL_LSB];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      leaf_valid <= 1'b0;
    end else begin
      arrive_valid <= nd_pop;
      leaf_valid <= nd_pop && head_leaf;
    end
  end

  always_ff @(posedge clk) begin
    if (nd_pop) begin
      arrive_slot <= head_slot;
      arrive_count <= head_count;
      arrive_leaf <= head_leaf;
      leaf_slot <= head_slot;
      leaf_length <= match_count;
    end
  end

  // EVENTS
  // The leaf's count is compared with its group's length one cycle after the match, from
  // registers, to keep the group length read off this path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      particle_event <= 1'b0;
      err_group_mismatch <= 1'b0;
      err_nd_no_credit <= 1'b0;
      err_pt_no_credit <= 1'b0;
    end else begin
      particle_event <= pt_pop;
      err_group_mismatch <= (pt_pop && (beat_count == 3'd7) && !pt_head[128])
                            || (leaf_valid && (leaf_length != arrive_count));
      err_nd_no_credit <= nd_drop;
      err_pt_no_credit <= pt_drop;
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !nd_valid_q && !pt_valid_q && !nd_head_valid && !pt_head_valid
              && (&free_mask) && !arrive_valid && !leaf_valid;
    end
  end

endmodule
