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

  localparam int WORD_W = 69;

  // PROGRAM COUNTER AND MICROWORD
  logic              launch;
  logic [7:0]        pc;
  logic [WORD_W-1:0] word;
  logic [WORD_W-1:0] rom_word;

  // The program counter rests at 0 between nodes, so the first word is already read when a
  // node starts and the start signal stays off the ROM address.
  upb_seq_rom u_rom (
    .addr ({leaf, pc}),
    .word (rom_word)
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

  assign mul_valid_field = word[0];
  assign mul_child = word[4:1];
  assign mul_a_sel = word[9:5];
  assign mul_b_sel = word[14:10];
  assign mul_dst = word[19:15];
  assign add_valid_field = word[20];
  assign add_child = word[24:21];
  assign add_a_sel = word[29:25];
  assign add_b_sel = word[34:30];
  assign add_negate = word[35];
  assign add_dst = word[40:36];
  assign req_valid = word[41];
  assign req_write = word[42];
  assign ld_word = word[45:43];
  assign st_word = word[45:43];
  assign req_child = word[48:46];
  assign ld_pair = word[52:49];
  assign read_valid_field = word[53];
  assign read_kind = word[55:54];
  assign read_addr = word[60:56];
  assign read_dst = word[65:61];
  assign wait_iter = word[66];
  assign take_radius_field = word[67];
  assign end_field = word[68];

  // SQUASH
  // An op of child c is squashed when c is not below the node's count.
  function automatic logic live(input logic [3:0] child, input logic [3:0] children);
    return ~child[3] | ({1'b0, child[2:0]} < children);
  endfunction

  // INTERLOCKS
  logic [11:0] pending;
  logic [15:0] pending_codes;
  logic        iter_pending;
  logic        load_hazard;
  logic        iter_hazard;
  logic        request_hazard;
  logic        load_live;
  logic        iter_issue;

  function automatic logic waits(input logic [4:0] code, input logic [15:0] pairs);
    return ~(code[4] & code[3]) & pairs[code[4:1]];
  endfunction

  assign pending_codes = {4'd0, pending};

  assign load_live = req_valid & ~req_write & live({1'b1, req_child}, count);
  assign load_hazard = (mul_valid_field & (waits(mul_a_sel, pending_codes) | waits(mul_b_sel, pending_codes)))
                     | (add_valid_field & (waits(add_a_sel, pending_codes) | waits(add_b_sel, pending_codes)))
                     | (read_valid_field & waits(read_addr, pending_codes));
  assign iter_hazard = (wait_iter & iter_pending)
                     | (read_valid_field & read_kind[1] & (iter_pending | iter_busy));
  assign request_hazard = (load_live | (req_valid & req_write)) & ~can_issue;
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

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= '0;
      word <= '0;
    end else if (launch) begin
      running <= 1'b1;
      pc <= 8'd1;
      word <= rom_word;
    end else if (running & end_field) begin
      running <= 1'b0;
      pc <= '0;
      word <= '0;
    end else if (running) begin
      pc <= pc + 8'd1;
      word <= rom_word;
    end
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
