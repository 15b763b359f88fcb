// Tile load/store unit with its request queue, credits, tag table and load port.
module upb_lsu
  import upb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // SEQUENCER
  input  logic              ld_valid,
  input  logic              ld_space,
  input  logic [8:0]        ld_index,
  input  logic [2:0]        ld_word,
  input  logic [3:0]        ld_pair,
  input  logic              st_valid,
  input  logic [8:0]        st_index,
  input  logic [2:0]        st_word,
  input  logic [63:0]       st_data,
  output logic              can_issue,
  output logic              stores_pending,

  // LOAD PORT
  output logic              lw_valid,
  output logic [3:0]        lw_pair,
  output logic [63:0]       lw_data,

  // MEMORY REQUEST
  output logic              mem_req_valid,
  output logic              mem_req_write,
  output logic [ADDR_W-1:0] mem_req_addr,
  output logic [TAG_W-1:0]  mem_req_tag,
  output logic [63:0]       mem_req_wdata,
  input  logic              mem_req_credit,

  // MEMORY RESPONSE
  input  logic              mem_rsp_valid,
  input  logic [TAG_W-1:0]  mem_rsp_tag,
  input  logic [63:0]       mem_rsp_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int TAGS = 2 ** TAG_W;
  localparam int CREDIT_W = $clog2(XBAR_DEPTH + 1);

  // INPUT PORT REGISTERS
  logic              credit_return;
  logic              rsp_valid;
  logic [TAG_W-1:0]  rsp_tag;
  logic [63:0]       rsp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      credit_return <= mem_req_credit;
      rsp_valid <= mem_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag <= mem_rsp_tag;
    rsp_data <= mem_rsp_data;
  end

  // REQUEST QUEUE STATE
  logic [QUEUE_DEPTH-1:0] queue_store;          // entry holds a store
  logic [ADDR_W-1:0]      queue_addr [QUEUE_DEPTH];
  logic [3:0]             queue_pair [QUEUE_DEPTH];
  logic [63:0]            queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_head;           // one-hot
  logic [QUEUE_DEPTH-1:0] queue_tail;           // one-hot
  logic [QUEUE_DEPTH-1:0] queue_fill;           // thermometer, bit k set when more than k entries
  logic                   queue_empty;

  assign queue_empty = ~queue_fill[0];

  // TAG TABLE STATE
  logic [TAGS-1:0] tag_busy;
  logic [TAGS-1:0] tag_write;
  logic [3:0]      tag_pair [TAGS];

  // FREE TAG SEARCH
  // Single tags come from the top and particle pairs from the bottom, so that node reads
  // and stores break up few even/odd pairs.
  logic [TAGS-1:0]   tag_free;
  logic [TAGS/2-1:0] pair_free;
  logic [TAGS-1:0]   single_mask;
  logic [TAGS-1:0]   pair_mask;
  logic [TAG_W-1:0]  single_tag;
  logic [TAG_W-1:0]  pair_tag;
  logic              single_ok;                  // a tag is free
  logic              pair_ok;                    // an even/odd pair is free

  assign tag_free = ~tag_busy;

  always_comb begin
    for (int p = 0; p < TAGS / 2; p++) begin
      pair_free[p] = tag_free[2*p] & tag_free[2*p+1];
    end
  end

  always_comb begin
    single_tag = '0;
    single_mask = '0;
    for (int i = 0; i < TAGS; i++) begin
      if (tag_free[i]) begin
        single_tag = TAG_W'(i);
        single_mask = TAGS'(1) << i;
      end
    end
  end

  always_comb begin
    pair_tag = '0;
    pair_mask = '0;
    for (int p = TAGS / 2 - 1; p >= 0; p--) begin
      if (pair_free[p]) begin
        pair_tag = TAG_W'(2 * p);
        pair_mask = TAGS'(3) << (2 * p);
      end
    end
  end

  // CREDITS
  logic [CREDIT_W-1:0] credits;
  logic                credit_ok;

  assign credit_ok = (credits != '0);

  // REQUEST SELECTION
  // A non-empty queue always sends its head, so requests leave in issue order. From an empty
  // queue the load goes first and a store of the same cycle waits behind it. Each source is
  // prepared ahead, and the late ld_valid and st_valid only pick a result.
  logic              head_write;
  logic [ADDR_W-1:0] head_addr;
  logic [3:0]        head_pair;
  logic [63:0]       head_data;
  logic              head_particle;
  logic              head_ok;
  logic [TAGS-1:0]   head_take;
  logic [ADDR_W-1:0] ld_addr;
  logic              ld_ok;
  logic [TAGS-1:0]   ld_take;
  logic [ADDR_W-1:0] st_addr;
  logic              st_ok;
  logic              send;
  logic [TAGS-1:0]   tag_take;
  logic              input_send;
  logic [TAGS-1:0]   input_take;
  logic              pick_write;
  logic [3:0]        pick_pair;
  logic              pick_particle;

  always_comb begin
    head_write = 1'b0;
    head_addr = '0;
    head_pair = '0;
    head_data = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      head_write = head_write | (queue_head[k] & queue_store[k]);
      head_addr = head_addr | ({ADDR_W{queue_head[k]}} & queue_addr[k]);
      head_pair = head_pair | ({4{queue_head[k]}} & queue_pair[k]);
      head_data = head_data | ({64{queue_head[k]}} & queue_data[k]);
    end
  end

  assign head_particle = head_addr[ADDR_W-1];
  assign head_ok = credit_ok & (head_particle ? pair_ok : single_ok);
  assign head_take = head_particle ? pair_mask : single_mask;

  assign ld_addr = {ld_space, ld_index, ld_word};
  assign ld_ok = credit_ok & (ld_space ? pair_ok : single_ok);
  assign ld_take = ld_space ? pair_mask : single_mask;

  assign st_addr = {1'b0, st_index, st_word};
  assign st_ok = credit_ok & single_ok;

  always_comb begin
    if (ld_valid) begin
      input_send = ld_ok;
      input_take = ld_ok ? ld_take : '0;
    end else begin
      input_send = st_valid & st_ok;
      input_take = (st_valid & st_ok) ? single_mask : '0;
    end
  end

  assign send = queue_empty ? input_send : head_ok;
  assign tag_take = queue_empty ? input_take : (head_take & {TAGS{head_ok}});

  // A store's pair and space are unused, so only the write flag waits for ld_valid.
  assign pick_write = queue_empty ? ~ld_valid : head_write;
  assign pick_pair = queue_empty ? ld_pair : head_pair;
  assign pick_particle = queue_empty ? ld_space : head_particle;

  // QUEUE UPDATE
  logic                   ld_enqueue;
  logic                   dequeue;
  logic [QUEUE_DEPTH-1:0] tail_slot;
  logic [QUEUE_DEPTH-1:0] after_tail_slot;

  assign ld_enqueue = ld_valid & ~(queue_empty & ld_ok);
  assign dequeue = ~queue_empty & head_ok;

  // Free slots at and after the tail
  assign tail_slot = queue_fill[QUEUE_DEPTH-1] ? '0 : queue_tail;
  assign after_tail_slot = queue_fill[QUEUE_DEPTH-2] ? '0 : {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};

  // NEXT STATE FOR EACH ISSUE CASE
  // The four cases of {ld_valid, st_valid} are worked out ahead from registers, and the late
  // strobes select one at the end.
  logic [3:0]             load_in;
  logic [3:0]             store_in;
  logic [QUEUE_DEPTH-1:0] fill_case [4];
  logic [QUEUE_DEPTH-1:0] fill_dequeue_case [4];
  logic [QUEUE_DEPTH-1:0] tail_case [4];
  logic [1:0]             issue_case;
  logic [QUEUE_DEPTH-1:0] queue_fill_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      load_in[c] = (c >= 2) & ~(queue_empty & ld_ok);
      store_in[c] = (c % 2 == 1) & ~(queue_empty & (c < 2) & st_ok);

      unique case ({load_in[c], store_in[c]})
        2'b00: begin
          fill_case[c] = queue_fill;
          fill_dequeue_case[c] = {1'b0, queue_fill[QUEUE_DEPTH-1:1]};
        end
        2'b11: begin
          fill_case[c] = {queue_fill[QUEUE_DEPTH-3:0], 2'b11};
          fill_dequeue_case[c] = {queue_fill[QUEUE_DEPTH-2:0], 1'b1};
        end
        default: begin
          fill_case[c] = {queue_fill[QUEUE_DEPTH-2:0], 1'b1};
          fill_dequeue_case[c] = queue_fill;
        end
      endcase

      if (load_in[c] && store_in[c]) begin
        tail_case[c] = {queue_tail[QUEUE_DEPTH-3:0], queue_tail[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
      end else if (load_in[c] || store_in[c]) begin
        tail_case[c] = {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};
      end else begin
        tail_case[c] = queue_tail;
      end
    end
  end

  assign issue_case = {ld_valid, st_valid};
  assign queue_fill_next = dequeue ? fill_dequeue_case[issue_case] : fill_case[issue_case];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_store <= '0;
      queue_head <= QUEUE_DEPTH'(1);
      queue_tail <= QUEUE_DEPTH'(1);
      queue_fill <= '0;
    end else begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (tail_slot[k]) begin
          queue_store[k] <= store_in[issue_case] & ~load_in[issue_case];
        end else if (after_tail_slot[k]) begin
          queue_store[k] <= store_in[issue_case] & load_in[issue_case];
        end else if (dequeue && queue_head[k]) begin
          queue_store[k] <= 1'b0;
        end
      end
      if (dequeue) begin
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      end
      queue_tail <= tail_case[issue_case];
      queue_fill <= queue_fill_next;
    end
  end

  // Free slots are written whether or not a request lands in them, so that their enables
  // come from registers alone. The load goes to the tail and a store behind it to the next.
  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (tail_slot[k]) begin
        queue_addr[k] <= ld_enqueue ? ld_addr : st_addr;
        queue_pair[k] <= ld_pair;
        queue_data[k] <= st_data;
      end else if (after_tail_slot[k]) begin
        queue_addr[k] <= st_addr;
        queue_data[k] <= st_data;
      end
    end
  end

  // CREDIT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(XBAR_DEPTH);
    end else begin
      if (send && !credit_return) begin
        credits <= credits - CREDIT_W'(1);
      end else if (credit_return && !send) begin
        credits <= credits + CREDIT_W'(1);
      end
    end
  end

  // TAG AVAILABILITY
  // Both flags are registered to keep the tag search off the send path. They are worked out
  // for each outcome of the cycle (nothing sent, one tag taken, a pair taken) and send picks one.
  logic [TAGS-1:0] tag_release;
  logic [TAGS-1:0] busy_after [3];
  logic [2:0]      single_ok_after;
  logic [2:0]      pair_ok_after;
  logic            send_particle;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      tag_release[i] = rsp_valid & (rsp_tag == TAG_W'(i));
    end
  end

  assign busy_after[0] = tag_busy & ~tag_release;
  assign busy_after[1] = busy_after[0] | single_mask;
  assign busy_after[2] = busy_after[0] | pair_mask;

  always_comb begin
    for (int outcome = 0; outcome < 3; outcome++) begin
      single_ok_after[outcome] = ~&busy_after[outcome];
      pair_ok_after[outcome] = 1'b0;
      for (int p = 0; p < TAGS / 2; p++) begin
        pair_ok_after[outcome] = pair_ok_after[outcome] | ~(busy_after[outcome][2*p] | busy_after[outcome][2*p+1]);
      end
    end
  end

  assign send_particle = queue_empty ? (ld_valid & ld_space) : head_particle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_ok <= 1'b1;
      pair_ok <= 1'b1;
    end else if (!send) begin
      single_ok <= single_ok_after[0];
      pair_ok <= pair_ok_after[0];
    end else if (!send_particle) begin
      single_ok <= single_ok_after[1];
      pair_ok <= pair_ok_after[1];
    end else begin
      single_ok <= single_ok_after[2];
      pair_ok <= pair_ok_after[2];
    end
  end

  // TAG TABLE UPDATE
  // A tag is released at the end of the cycle its response drives the load port, and is
  // offered again only from the next cycle, so a release and a take never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        if (tag_take[i]) begin
          tag_busy[i] <= 1'b1;
        end else if (tag_release[i]) begin
          tag_busy[i] <= 1'b0;
        end
      end
    end
  end

  // Every free tag is loaded with the offered request, taken or not, so that the late strobes
  // reach only the busy bits. The odd tag of a particle read carries beat 1 to the odd pair.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (!tag_busy[i]) begin
        tag_write[i] <= pick_write;
        tag_pair[i] <= {pick_pair[3:1], pick_pair[0] | (pick_particle & i[0])};
      end
    end
  end

  // OUTPUT PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
    end else begin
      mem_req_valid <= send;
      mem_req_write <= pick_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!queue_empty) begin
      mem_req_addr <= head_addr;
      mem_req_tag <= head_particle ? pair_tag : single_tag;
    end else if (ld_valid) begin
      mem_req_addr <= ld_addr;
      mem_req_tag <= ld_space ? pair_tag : single_tag;
    end else begin
      mem_req_addr <= st_addr;
      mem_req_tag <= single_tag;
    end
    mem_req_wdata <= queue_empty ? st_data : head_data;
  end

  // LOAD PORT
  assign lw_valid = rsp_valid & ~tag_write[rsp_tag];
  assign lw_pair = tag_pair[rsp_tag];
  assign lw_data = rsp_data;

  // SEQUENCER STATUS
  // Room for two, because a load and a store may issue in the same cycle.
  assign can_issue = ~queue_fill[QUEUE_DEPTH-2];
  assign stores_pending = (|queue_store) | (|(tag_busy & tag_write));

  // ASSERTIONS
  // From a random start state rst_n can toggle for a few cycles before the chip's reset reaches
  // the tile, while the logic around it is not reset yet. The checks begin once rst_n has been
  // low for eight cycles in a row, half the shortest reset.
  logic [3:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  response_tag_busy: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) rsp_valid |-> tag_busy[rsp_tag]);
  credits_bounded: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) credits <= CREDIT_W'(XBAR_DEPTH));
  issue_allowed: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (ld_valid | st_valid) |-> can_issue);
  single_ok_exact: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) single_ok == (|tag_free));
  pair_ok_exact: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) pair_ok == (|pair_free));
  particle_pair_even: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (ld_valid & ld_space) |-> ~ld_pair[0]);

endmodule
