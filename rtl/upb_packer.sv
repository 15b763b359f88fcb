// Result packer: takes retires, reads the records and sends the result stream.
module upb_packer
  import upb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // retires
  input  logic [TILES-1:0]                ret_valid,
  input  logic [TILES-1:0][31:0]          ret_radius,
  output logic [TILES-1:0]                ret_ack,
  input  logic [TILES-1:0][SLOT_W+31:0]   tile_header,

  // record reads through the crossbar
  output logic                            rq_valid,
  output logic [ADDR_W-1:0]               rq_addr,
  output logic [TAG_W-1:0]                rq_tag,
  input  logic                            rq_credit,
  input  logic                            rp_valid,
  input  logic [TAG_W-1:0]                rp_tag,
  input  logic [63:0]                     rp_data,

  // result stream
  output logic                            rs_tvalid,
  output logic [127:0]                    rs_tdata,
  output logic                            rs_tlast,
  input  logic                            rs_tready,

  // completion
  output logic                            credit_valid,
  output logic [SLOT_W-1:0]               credit_slot,
  output logic                            free_valid,
  output logic [BLOCK_W-1:0]              free_block,
  output logic                            tile_free_valid,
  output logic [$clog2(TILES)-1:0]        tile_free_index,
  output logic                            nd_rel_valid,
  output logic [SLOT_W-1:0]               nd_rel_slot,
  output logic [COUNT_W-1:0]              nd_rel_count,

  // status and events
  output logic                            idle,
  output logic                            result_event,
  output logic                            root_event
);

  localparam int TILE_W = $clog2(TILES);
  localparam int HEADER_W = SLOT_W + 32;

  // Header copy fields, from the upper descriptor word and the slot
  localparam int H_FIRST = 0;
  localparam int H_COUNT = D_COUNT_LSB - 96;
  localparam int H_LEVEL = D_LEVEL_LSB - 96;
  localparam int H_LEAF = D_LEAF_BIT - 96;
  localparam int H_ROOT = D_ROOT_BIT - 96;
  localparam int H_PARENT = D_PARENT_LSB - 96;
  localparam int H_SLOT = 32;

  // RETIRE SELECT
  // The tile is handed back to the dispatcher as soon as its retire is captured, since its
  // header and radius are copied here and its next node writes another record.
  // ret_valid is registered first. A tile stays ignored from its ret_ack until its ret_valid
  // has been seen low, because the tile drops ret_valid a few cycles after the pulse.
  logic [TILES-1:0]   retire_seen;
  logic [TILES-1:0]   ignore;
  logic [TILES-1:0]   retire_open;
  logic [TILE_W-1:0]  retire_ptr;
  logic               retire_found;
  logic [TILE_W-1:0]  retire_choice;
  logic               fetch_busy;
  logic               capture;

  assign retire_open = retire_seen & ~ignore;

  always_comb begin
    retire_found = 1'b0;
    retire_choice = '0;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (retire_open[i] && (TILE_W'(i) >= retire_ptr)) begin
        retire_found = 1'b1;
        retire_choice = TILE_W'(i);
      end
    end
    if (!retire_found) begin
      for (int i = TILES - 1; i >= 0; i--) begin
        if (retire_open[i]) begin
          retire_found = 1'b1;
          retire_choice = TILE_W'(i);
        end
      end
    end
  end

  assign capture = !fetch_busy && retire_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_seen <= '0;
      ignore <= '0;
      ret_ack <= '0;
      retire_ptr <= '0;
    end else begin
      retire_seen <= ret_valid;
      for (int t = 0; t < TILES; t++) begin
        ret_ack[t] <= capture && (retire_choice == TILE_W'(t));
        if (capture && (retire_choice == TILE_W'(t))) begin
          ignore[t] <= 1'b1;
        end else if (!retire_seen[t]) begin
          ignore[t] <= 1'b0;
        end
      end
      if (capture) begin
        retire_ptr <= (retire_choice == TILE_W'(TILES - 1)) ? '0 : retire_choice + 1'b1;
      end
    end
  end

  // FETCH STAGE
  logic [31:0]             fetch_radius;
  logic [HEADER_W-1:0]     fetch_header;
  logic [2:0]              fetch_issued;
  logic [RECORD_WORDS-1:0] fetch_received;
  logic [63:0]             fetch_word [RECORD_WORDS];
  logic [2:0]              request_credits;
  logic                    issue;
  logic                    fetch_done;
  logic                    send_busy;
  logic                    last_taken;
  logic                    transfer;

  assign issue = fetch_busy && (fetch_issued != 3'(RECORD_WORDS)) && (request_credits != 3'd0);
  assign fetch_done = fetch_busy && (&fetch_received);
  assign transfer = fetch_done && (!send_busy || last_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      fetch_issued <= '0;
      fetch_received <= '0;
      request_credits <= 3'(XBAR_DEPTH);
      rq_valid <= 1'b0;
    end else begin
      if (capture) begin
        fetch_busy <= 1'b1;
        fetch_issued <= '0;
        fetch_received <= '0;
      end else begin
        if (transfer) begin
          fetch_busy <= 1'b0;
        end
        if (issue) begin
          fetch_issued <= fetch_issued + 1'b1;
        end
        for (int w = 0; w < RECORD_WORDS; w++) begin
          if (rp_valid && (rp_tag == TAG_W'(w))) begin
            fetch_received[w] <= 1'b1;
          end
        end
      end
      request_credits <= request_credits + 3'(rq_credit) - 3'(issue);
      rq_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      tile_free_index <= retire_choice;
      fetch_radius <= ret_radius[retire_choice];
      fetch_header <= tile_header[retire_choice];
    end
    if (issue) begin
      rq_addr <= {1'b0, fetch_header[H_SLOT +: SLOT_W], fetch_issued};
      rq_tag <= TAG_W'(fetch_issued);
    end
    for (int w = 0; w < RECORD_WORDS; w++) begin
      if (rp_valid && (rp_tag == TAG_W'(w))) begin
        fetch_word[w] <= rp_data;
      end
    end
  end

  // SEND STAGE
  logic [383:0]            send_data;
  logic [HEADER_W-1:0]     send_header;
  logic [1:0]              send_next;
  logic [31:0]             result_header;

  assign result_header = {fetch_header[H_COUNT +: COUNT_W], fetch_header[H_PARENT +: SLOT_W],
                          fetch_header[H_ROOT], fetch_header[H_LEAF],
                          fetch_header[H_LEVEL +: LEVEL_W], fetch_header[H_SLOT +: SLOT_W]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_busy <= 1'b0;
    end else if (transfer) begin
      send_busy <= 1'b1;
    end else if (last_taken) begin
      send_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      send_data <= {fetch_radius, fetch_word[4], fetch_word[3], fetch_word[2], fetch_word[1],
                    fetch_word[0], result_header};
      send_header <= fetch_header;
    end
  end

  // RESULT PORT
  // rs_tready only selects between two next states prepared from flops, so the port reaches
  // every flop through one multiplexer.
  logic         beat_ready;
  logic         held_valid;
  logic         held_last;
  logic [1:0]   held_next;
  logic [1:0]   moved_next;
  logic [1:0]   next_base;

  assign next_base = transfer ? 2'd0 : send_next;
  assign beat_ready = send_busy && !last_taken && (send_next != 2'd3);
  assign moved_next = beat_ready ? next_base + 2'd1 : next_base;

  always_comb begin
    if (rs_tvalid) begin
      held_valid = 1'b1;
      held_last = rs_tlast;
      held_next = next_base;
    end else begin
      held_valid = beat_ready;
      held_last = send_next == 2'd2;
      held_next = moved_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_tvalid <= 1'b0;
      rs_tlast <= 1'b0;
      send_next <= '0;
      last_taken <= 1'b0;
    end else begin
      rs_tvalid <= rs_tready ? beat_ready : held_valid;
      rs_tlast <= rs_tready ? (send_next == 2'd2) : held_last;
      send_next <= rs_tready ? moved_next : held_next;
      last_taken <= rs_tready && rs_tvalid && rs_tlast;
    end
  end

  // BEAT SELECT
  // The beat counter is kept as one-hot copies, one for each 16 bits of rs_tdata, so that
  // each result bit picks its beat beside its own flop instead of from one distant counter.
  localparam int SLICES = 8;
  localparam int SLICE_W = 128 / SLICES;

  logic [2:0]   beat_select [SLICES];
  logic [2:0]   moved_select;
  logic [2:0]   held_select;
  logic [127:0] beat_data;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      moved_select[b] = moved_next == 2'(b);
      held_select[b] = held_next == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        beat_select[k] <= 3'b001;
      end
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        beat_select[k] <= rs_tready ? moved_select : held_select;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      beat_data[i] = (beat_select[i / SLICE_W][0] && send_data[i])
                     || (beat_select[i / SLICE_W][1] && send_data[128 + i])
                     || (beat_select[i / SLICE_W][2] && send_data[256 + i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      rs_tdata[i] <= rs_tready ? beat_data[i] : (rs_tvalid ? rs_tdata[i] : beat_data[i]);
    end
  end

  // COMPLETION
  // The parent credit and the block free leave in the cycle after the last beat is taken and
  // the slot release one cycle later. The root of a tree releases its children first and its
  // own slot after them.
  logic                release_children;
  logic                release_root;
  logic [SLOT_W-1:0]   release_first;
  logic [COUNT_W-1:0]  release_count;
  logic [SLOT_W-1:0]   root_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      free_valid <= 1'b0;
      tile_free_valid <= 1'b0;
      result_event <= 1'b0;
      root_event <= 1'b0;
      release_children <= 1'b0;
      release_root <= 1'b0;
      nd_rel_valid <= 1'b0;
    end else begin
      credit_valid <= last_taken && !send_header[H_ROOT];
      free_valid <= last_taken && send_header[H_LEAF];
      tile_free_valid <= capture;
      result_event <= last_taken;
      root_event <= last_taken && send_header[H_ROOT];
      if (last_taken) begin
        release_children <= !send_header[H_LEAF];
        release_root <= send_header[H_ROOT];
      end else if (release_children) begin
        release_children <= 1'b0;
      end else begin
        release_root <= 1'b0;
      end
      nd_rel_valid <= release_children || release_root;
    end
  end

  always_ff @(posedge clk) begin
    if (last_taken) begin
      credit_slot <= send_header[H_PARENT +: SLOT_W];
      free_block <= send_header[H_FIRST + 3 +: BLOCK_W];
      release_first <= send_header[H_FIRST +: SLOT_W];
      release_count <= send_header[H_COUNT +: COUNT_W];
      root_slot <= send_header[H_SLOT +: SLOT_W];
    end
    if (release_children) begin
      nd_rel_slot <= release_first;
      nd_rel_count <= release_count;
    end else if (release_root) begin
      nd_rel_slot <= root_slot;
      nd_rel_count <= 4'd1;
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !fetch_busy && !send_busy && !last_taken && !release_children && !release_root
              && !credit_valid && !free_valid && !tile_free_valid && !nd_rel_valid;
    end
  end

endmodule
