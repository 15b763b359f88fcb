// Tile sequencer that issues the microprogram and holds the load and iterative interlocks.
module upb_seq (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,

  // NODE
  input  logic        start,
  output logic        running,
  input  logic        leaf,
  input  logic [3:0]  count,
  input  logic [8:0]  first,
  input  logic [8:0]  slot,
  output logic        stall,
  output logic        program_end,

  // MULTIPLY AND ADD ISSUE
  output logic        mul_issue,
  output logic [4:0]  mul_a_sel,
  output logic [4:0]  mul_b_sel,
  output logic [4:0]  mul_dst,
  output logic        add_issue,
  output logic [4:0]  add_a_sel,
  output logic [4:0]  add_b_sel,
  output logic        add_negate,
  output logic [4:0]  add_dst,

  // PORT 5
  output logic        read_valid,
  output logic        read_high,
  output logic [4:0]  read_addr,
  output logic        take_radius,

  // ITERATIVE UNIT
  input  logic        iter_busy,
  output logic        iter_start,
  output logic        iter_op,
  output logic [4:0]  iter_addr,
  input  logic        iter_write,

  // LOAD/STORE UNIT
  output logic        ld_valid,
  output logic        ld_space,
  output logic [8:0]  ld_index,
  output logic [2:0]  ld_word,
  output logic [3:0]  ld_pair,
  output logic        st_valid,
  output logic [8:0]  st_index,
  output logic [2:0]  st_word,
  input  logic        can_issue,
  input  logic        lw_valid,
  input  logic [3:0]  lw_pair
);

  // MICROWORD
  typedef struct packed {
    logic       last;                       // end of the program
    logic       take_radius;
    logic       wait_iter;
    logic [4:0] read_dst;
    logic [4:0] read_addr;
    logic [1:0] read_kind;
    logic       read_valid;
    logic [3:0] req_pair;
    logic [2:0] req_child;
    logic [2:0] req_word;
    logic       req_write;
    logic       req_valid;
    logic [4:0] add_dst;
    logic       add_negate;
    logic [4:0] add_b;
    logic [4:0] add_a;
    logic [3:0] add_child;
    logic       add_valid;
    logic [4:0] mul_dst;
    logic [4:0] mul_b;
    logic [4:0] mul_a;
    logic [3:0] mul_child;
    logic       mul_valid;
  } microword_t;

  // PROGRAM COUNTER AND MICROWORD
  logic       launch;
  logic [7:0] pc;                           // address of the word after the next
  microword_t rom_word;
  microword_t first_word;
  microword_t next_word;
  microword_t word_next;
  microword_t word;

  // The ROM is read one cycle ahead into next_word, whose input is the ROM alone, so the decode
  // has the whole cycle. The program counter rests at 1 between nodes, so next_word holds word 1
  // when a node starts and the start signal stays off the ROM address. Word 0 comes from a copy
  // of the ROM at a constant address, which reduces to a function of leaf.
  upb_seq_rom u_rom (
    .addr ({leaf, pc}),
    .word (rom_word)
  );

  upb_seq_rom u_first_word (
    .addr ({leaf, 8'd0}),
    .word (first_word)
  );

  // MICROWORD FIELDS
  logic       mul_valid_field;
  logic [3:0] mul_child;
  logic       add_valid_field;
  logic [3:0] add_child;
  logic       req_valid;
  logic       req_write;
  logic [2:0] req_child;
  logic       read_valid_field;
  logic [1:0] read_kind;
  logic [4:0] read_dst;
  logic       wait_iter;
  logic       take_radius_field;
  logic       end_field;

  assign mul_valid_field = word.mul_valid;
  assign mul_child = word.mul_child;
  assign mul_a_sel = word.mul_a;
  assign mul_b_sel = word.mul_b;
  assign mul_dst = word.mul_dst;
  assign add_valid_field = word.add_valid;
  assign add_child = word.add_child;
  assign add_a_sel = word.add_a;
  assign add_b_sel = word.add_b;
  assign add_negate = word.add_negate;
  assign add_dst = word.add_dst;
  assign req_valid = word.req_valid;
  assign req_write = word.req_write;
  assign ld_word = word.req_word;
  assign st_word = word.req_word;
  assign req_child = word.req_child;
  assign ld_pair = word.req_pair;
  assign read_valid_field = word.read_valid;
  assign read_kind = word.read_kind;
  assign read_addr = word.read_addr;
  assign read_dst = word.read_dst;
  assign wait_iter = word.wait_iter;
  assign take_radius_field = word.take_radius;
  assign end_field = word.last;

  // SQUASH
  // An op of child c is squashed when c is not below the node's count.
  function automatic logic live(input logic [3:0] child, input logic [3:0] children);
    return ~child[3] | ({1'b0, child[2:0]} < children);
  endfunction

  // HAZARD DECODE
  // The pairs that a word reads and its need of a request slot are decoded from the word that
  // the microword register takes next, and registered beside it. The stall then takes only a few
  // gates after pending and can_issue.
  logic [11:0] read_pairs;
  logic        request_slot;

  function automatic logic [11:0] pair_of(input logic [4:0] code);
    return (code[4] & code[3]) ? 12'd0 : 12'd1 << code[4:1];   // codes 24 to 31 read no entry
  endfunction

  function automatic logic [11:0] pairs_read(input microword_t w);
    return ({12{w.mul_valid}} & (pair_of(w.mul_a) | pair_of(w.mul_b)))
         | ({12{w.add_valid}} & (pair_of(w.add_a) | pair_of(w.add_b)))
         | ({12{w.read_valid}} & pair_of(w.read_addr));
  endfunction

  function automatic logic slot_wanted(input microword_t w, input logic [3:0] children);
    return w.req_valid & (w.req_write | live({1'b1, w.req_child}, children));
  endfunction

  // INTERLOCKS
  logic [11:0] pending;
  logic        iter_pending;
  logic        load_hazard;
  logic        iter_hazard;
  logic        request_hazard;
  logic        load_live;
  logic        iter_issue;

  assign load_live = req_valid & ~req_write & live({1'b1, req_child}, count);
  assign load_hazard = |(read_pairs & pending);
  assign iter_hazard = (wait_iter & iter_pending)
                     | (read_valid_field & read_kind[1] & (iter_pending | iter_busy));
  assign request_hazard = request_slot & ~can_issue;
  assign stall = running & (load_hazard | iter_hazard | request_hazard);

  // ISSUE
  assign mul_issue = running & mul_valid_field & live(mul_child, count);
  assign add_issue = running & add_valid_field & live(add_child, count);
  assign read_valid = running & read_valid_field;
  assign read_high = read_kind == 2'd1;
  assign take_radius = running & take_radius_field;
  assign program_end = running & end_field & ~stall;
  assign iter_issue = running & read_valid_field & read_kind[1] & ~stall;

  assign ld_valid = running & load_live & ~stall;
  assign ld_space = leaf;
  assign ld_index = first + {6'd0, req_child};
  assign st_valid = running & req_valid & req_write & ~stall;
  assign st_index = slot;

  // SEQUENCING
  assign launch = start & ~running;

  always_comb begin
    if (launch) begin
      word_next = first_word;
    end else if (running & end_field) begin
      word_next = '0;
    end else if (running) begin
      word_next = next_word;
    end else begin
      word_next = word;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= 8'd1;
      word <= '0;
      read_pairs <= '0;
      request_slot <= 1'b0;
    end else begin
      if (launch) begin
        running <= 1'b1;
        pc <= 8'd2;
      end else if (running & end_field) begin
        running <= 1'b0;
        pc <= 8'd1;
      end else if (running) begin
        pc <= pc + 8'd1;
      end
      word <= word_next;
      read_pairs <= pairs_read(word_next);
      request_slot <= slot_wanted(word_next, count);
    end
  end

  always_ff @(posedge gclk) begin
    next_word <= rom_word;
  end

  // PENDING LOADS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int p = 0; p < 12; p++) begin
        if (ld_valid & ((ld_pair == 4'(p)) | (leaf & (ld_pair + 4'd1 == 4'(p))))) begin
          pending[p] <= 1'b1;
        end else if (lw_valid & (lw_pair == 4'(p))) begin
          pending[p] <= 1'b0;
        end
      end
    end
  end

  // ITERATIVE RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iter_pending <= 1'b0;
      iter_start <= 1'b0;
    end else begin
      iter_start <= iter_issue;
      if (iter_issue) begin
        iter_pending <= 1'b1;
      end else if (iter_write) begin
        iter_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iter_issue) begin
      iter_op <= read_kind[0];
      iter_addr <= read_dst;
    end
  end

endmodule
