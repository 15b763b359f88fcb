// Moment tile: sequencer, register file, multiply, add and iterative units and load/store.
module upb_tile
  import upb_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,

  // DISPATCH AND RETIRE
  input  logic              dsp_valid,
  input  logic [NODE_W-1:0] dsp_node,
  output logic              ret_valid,
  output logic [31:0]       ret_radius,
  input  logic              ret_ack,

  // MEMORY
  output logic              mem_req_valid,
  output logic              mem_req_write,
  output logic [ADDR_W-1:0] mem_req_addr,
  output logic [TAG_W-1:0]  mem_req_tag,
  output logic [63:0]       mem_req_wdata,
  input  logic              mem_req_credit,
  input  logic              mem_rsp_valid,
  input  logic [TAG_W-1:0]  mem_rsp_tag,
  input  logic [63:0]       mem_rsp_data,

  // PARAMETERS
  input  logic [31:0]       csr_inv_theta,
  input  logic [31:0]       csr_root_size,

  // TEST
  input  logic              scan_en,
  input  logic [1:0]        scan_in,
  output logic [1:0]        scan_out
);

  // RESET
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // PORT REGISTERS
  logic              dispatch;
  logic              starting;
  logic              running;
  logic [NODE_W-1:0] node;
  logic              ret_ack_q;
  logic [31:0]       inv_theta;
  logic [31:0]       root_size;
  logic              busy;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dispatch <= 1'b0;
      ret_ack_q <= 1'b0;
    end else begin
      dispatch <= dsp_valid;
      ret_ack_q <= ret_ack;
    end
  end

  // The node register follows the port while the tile is idle or being released, so that
  // dsp_valid, which has only the top's share of the cycle left, drives no load enable.
  always_ff @(posedge core_clk) begin
    if ((!busy || ret_ack_q) && !dispatch) begin
      node <= dsp_node;
    end
    inv_theta <= csr_inv_theta;
    root_size <= csr_root_size;
  end

  // NODE FIELDS
  logic [31:0]        center_x;
  logic [31:0]        center_y;
  logic [31:0]        center_z;
  logic [SLOT_W-1:0]  first;
  logic [COUNT_W-1:0] count;
  logic [LEVEL_W-1:0] level;
  logic               leaf;
  logic [SLOT_W-1:0]  slot;

  assign center_x = node[N_CENTER_LSB +: 32];
  assign center_y = node[N_CENTER_LSB + 32 +: 32];
  assign center_z = node[N_CENTER_LSB + 64 +: 32];
  assign first = node[N_FIRST_LSB +: SLOT_W];
  assign count = node[N_COUNT_LSB +: COUNT_W];
  assign level = node[N_LEVEL_LSB +: LEVEL_W];
  assign leaf = node[N_LEAF_BIT];
  assign slot = node[N_SLOT_LSB +: SLOT_W];

  // CELL SIZE
  // scale(root_size, level) subtracts the level from the exponent. A NaN becomes the quiet NaN
  // and a result below the normal range a zero of its sign.
  logic [31:0] cell_size;
  logic [31:0] cell_size_next;
  logic [8:0]  cell_size_exponent;

  assign cell_size_exponent = {1'b0, root_size[30:23]} - {1'b0, level};

  always_comb begin
    if (root_size[30:23] == 8'hFF) begin
      cell_size_next = (root_size[22:0] != '0) ? 32'h7FC0_0000 : root_size;
    end else if (root_size[30:23] == 8'h00 || cell_size_exponent[8] || cell_size_exponent == '0) begin
      cell_size_next = {root_size[31], 31'd0};
    end else begin
      cell_size_next = {root_size[31], cell_size_exponent[7:0], root_size[22:0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (dispatch) begin
      cell_size <= cell_size_next;
    end
  end

  // BUSY AND RETIRE
  logic finishing;
  logic stall;
  logic advance;
  logic program_end;
  logic stores_pending;
  logic take_radius;
  logic [31:0] read_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      starting <= 1'b0;
      finishing <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      if (dispatch) begin
        busy <= 1'b1;
      end else if (ret_ack_q) begin
        busy <= 1'b0;
      end
      if (dispatch) begin
        starting <= 1'b1;
      end else if (running) begin
        starting <= 1'b0;
      end
      if (program_end) begin
        finishing <= 1'b1;
      end else if (finishing & ~stores_pending) begin
        finishing <= 1'b0;
      end
      if (finishing & ~stores_pending) begin
        ret_valid <= 1'b1;
      end else if (ret_ack_q) begin
        ret_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_radius & advance) begin
      ret_radius <= read_data;
    end
  end

  // DATAPATH CLOCK
  logic gclk;

  // The start is held until the sequencer runs, so it does not depend on the order in which a
  // simulator updates the free-running and the gated clock domains.
  assign advance = (busy | dispatch) & ~stall;

  upb_clock_gate u_datapath_gate (
    .clk         (core_clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // SEQUENCER
  logic        mul_issue;
  logic [4:0]  mul_a_sel;
  logic [4:0]  mul_b_sel;
  logic [4:0]  mul_dst;
  logic        add_issue;
  logic [4:0]  add_a_sel;
  logic [4:0]  add_b_sel;
  logic        add_negate;
  logic [4:0]  add_dst;
  logic        read_valid;
  logic        read_high;
  logic [4:0]  read_addr;
  logic        iter_busy;
  logic        iter_start;
  logic        iter_op;
  logic [4:0]  iter_addr;
  logic        iter_valid;
  logic [31:0] iter_result;
  logic        iter_write;
  logic        ld_valid;
  logic        ld_space;
  logic [8:0]  ld_index;
  logic [2:0]  ld_word;
  logic [3:0]  ld_pair;
  logic        st_valid;
  logic [8:0]  st_index;
  logic [2:0]  st_word;
  logic [63:0] st_data;
  logic        can_issue;
  logic        lw_valid;
  logic [3:0]  lw_pair;
  logic [63:0] lw_data;

  upb_seq u_seq (
    .clk         (core_clk),
    .gclk        (gclk),
    .rst_n       (rst_n),
    .start       (starting),
    .running     (running),
    .leaf        (leaf),
    .count       (count),
    .first       (first),
    .slot        (slot),
    .stall       (stall),
    .program_end (program_end),
    .mul_issue   (mul_issue),
    .mul_a_sel   (mul_a_sel),
    .mul_b_sel   (mul_b_sel),
    .mul_dst     (mul_dst),
    .add_issue   (add_issue),
    .add_a_sel   (add_a_sel),
    .add_b_sel   (add_b_sel),
    .add_negate  (add_negate),
    .add_dst     (add_dst),
    .read_valid  (read_valid),
    .read_high   (read_high),
    .read_addr   (read_addr),
    .take_radius (take_radius),
    .iter_busy   (iter_busy),
    .iter_start  (iter_start),
    .iter_op     (iter_op),
    .iter_addr   (iter_addr),
    .iter_write  (iter_write),
    .ld_valid    (ld_valid),
    .ld_space    (ld_space),
    .ld_index    (ld_index),
    .ld_word     (ld_word),
    .ld_pair     (ld_pair),
    .st_valid    (st_valid),
    .st_index    (st_index),
    .st_word     (st_word),
    .can_issue   (can_issue),
    .lw_valid    (lw_valid),
    .lw_pair     (lw_pair)
  );

  // REGISTER FILE
  logic        mul_en;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_result;
  logic        add_en;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        add_negate_q;
  logic [31:0] add_result;

  // The iterative result takes the load port only in a cycle without a load write.
  assign iter_write = iter_valid & ~lw_valid;

  upb_regfile u_regfile (
    .clk          (core_clk),
    .gclk         (gclk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .mul_issue    (mul_issue),
    .mul_a_sel    (mul_a_sel),
    .mul_b_sel    (mul_b_sel),
    .mul_dst      (mul_dst),
    .add_issue    (add_issue),
    .add_a_sel    (add_a_sel),
    .add_b_sel    (add_b_sel),
    .add_negate   (add_negate),
    .add_dst      (add_dst),
    .read_valid   (read_valid),
    .read_high    (read_high),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .store_data   (st_data),
    .inv_theta    (inv_theta),
    .cell_size         (cell_size),
    .center_x     (center_x),
    .center_y     (center_y),
    .center_z     (center_z),
    .mul_en       (mul_en),
    .mul_a        (mul_a),
    .mul_b        (mul_b),
    .mul_result   (mul_result),
    .add_en       (add_en),
    .add_a        (add_a),
    .add_b        (add_b),
    .add_negate_q (add_negate_q),
    .add_result   (add_result),
    .lw_valid     (lw_valid),
    .lw_pair      (lw_pair),
    .lw_data      (lw_data),
    .iw_valid     (iter_write),
    .iw_addr      (iter_addr),
    .iw_data      (iter_result)
  );

  // ARITHMETIC
  upb_fmul u_fmul (
    .clk    (gclk),
    .en     (mul_en),
    .a      (mul_a),
    .b      (mul_b),
    .result (mul_result)
  );

  upb_fadd u_fadd (
    .clk      (gclk),
    .en       (add_en),
    .a        (add_a),
    .b        (add_b),
    .negate_b (add_negate_q),
    .result   (add_result)
  );

  upb_fiter u_fiter (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .start      (iter_start),
    .op         (iter_op),
    .operand    (read_data),
    .busy       (iter_busy),
    .out_valid  (iter_valid),
    .out_result (iter_result),
    .out_ack    (iter_write)
  );

  // LOAD/STORE
  upb_lsu u_lsu (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .ld_valid       (ld_valid),
    .ld_space       (ld_space),
    .ld_index       (ld_index),
    .ld_word        (ld_word),
    .ld_pair        (ld_pair),
    .st_valid       (st_valid),
    .st_index       (st_index),
    .st_word        (st_word),
    .st_data        (st_data),
    .can_issue      (can_issue),
    .stores_pending (stores_pending),
    .lw_valid       (lw_valid),
    .lw_pair        (lw_pair),
    .lw_data        (lw_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_tag    (mem_req_tag),
    .mem_req_wdata  (mem_req_wdata),
    .mem_req_credit (mem_req_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_data   (mem_rsp_data)
  );

  // SCAN
  // Chains are stitched after placement, so scan_out stays low in the RTL.
  assign scan_out = 2'b00;

  // LOAD LATENCY
  // A read response at the port must be readable two cycles later: written from the load port
  // in the next cycle, so its pair is no longer pending in the one after.
  logic [15:0] read_tags;
  logic        response_read;
  logic        response_read_q;
  logic        written_q;
  logic [3:0]  written_pair_q;

  assign response_read = mem_rsp_valid & read_tags[mem_rsp_tag];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_tags <= '0;
      response_read_q <= 1'b0;
      written_q <= 1'b0;
    end else begin
      if (mem_rsp_valid) begin
        read_tags[mem_rsp_tag] <= 1'b0;
      end
      if (mem_req_valid & ~mem_req_write) begin
        read_tags[mem_req_tag] <= 1'b1;
        if (mem_req_addr[ADDR_W-1]) begin
          read_tags[mem_req_tag + 4'd1] <= 1'b1;
        end
      end
      response_read_q <= response_read;
      written_q <= response_read_q;
    end
    written_pair_q <= lw_pair;
  end

  // From a random start state rst_n can toggle for a few cycles before the chip's reset reaches
  // the tile, while the logic around it is not reset yet. The checks begin once rst_n has been
  // low for eight cycles in a row, half the shortest reset.
  logic [3:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  load_written: assert property (@(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1)
    response_read_q |-> lw_valid);
  load_readable: assert property (@(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1)
    written_q |-> !u_seq.pending[written_pair_q]);

  // SHARED WRITE PORT
  // A pending bit rises only with its issue and falls only with its pair's write, and no second
  // iterative operation issues while a result waits. At most five pairs wait for a load at a time
  // and a load is written six or more cycles after its issue, so a result never waits six cycles.
  logic        iter_waiting;
  logic [11:0] pair_issued;
  logic [11:0] pair_written;

  assign iter_waiting = iter_valid & ~iter_write;
  assign pair_issued = ld_valid ? (12'd1 << ld_pair) | (leaf ? 12'd1 << (ld_pair + 4'd1) : 12'd0) : 12'd0;
  assign pair_written = lw_valid ? 12'd1 << lw_pair : 12'd0;

  single_iterative: assert property (@(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1)
    iter_waiting |-> !u_seq.iter_issue);
  iterative_wait_bound: assert property (@(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !($past(iter_waiting, 1) && $past(iter_waiting, 2) && $past(iter_waiting, 3)
      && $past(iter_waiting, 4) && $past(iter_waiting, 5) && $past(iter_waiting, 6)));
  pending_set_at_issue: assert property (@(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(rst_n) === 1'b1 |->
      (u_seq.pending & ~$past(u_seq.pending) & ~$past(pair_issued)) == '0
      && ($past(pair_issued) & ~u_seq.pending) == '0
      && !(u_seq.iter_pending && !$past(u_seq.iter_pending) && !$past(u_seq.iter_issue))
      && !($past(u_seq.iter_issue) && !u_seq.iter_pending));
  pending_cleared_by_write: assert property (@(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(rst_n) === 1'b1 |->
      ($past(u_seq.pending) & ~u_seq.pending & ~$past(pair_written)) == '0
      && !($past(u_seq.iter_pending) && !u_seq.iter_pending && !$past(iter_write)));

endmodule
