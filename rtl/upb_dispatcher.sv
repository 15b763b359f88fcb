// Dispatcher: picks ready nodes, reads their descriptors and hands them to idle tiles.
module upb_dispatcher
  import upb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // core copy of the configuration
  input  logic                             enable,
  input  logic [TILES-1:0]                 tile_mask,

  // scoreboard
  input  logic [ENTRIES-1:0]               ready,
  input  logic [ENTRIES-1:0]               slot_high,
  output logic                             take_valid,
  output logic [ENTRY_W-1:0]               take_entry,

  // leaf queue
  input  logic                             leaf_valid,
  input  logic [SLOT_W-1:0]                leaf_slot,
  output logic                             leaf_pop,

  // node table
  output logic                             read_valid,
  output logic [SLOT_W-1:0]                read_slot,
  input  logic                             read_grant,
  input  logic [127:0]                     read_data,

  // tiles
  output logic [TILES-1:0]                 dsp_valid,
  output logic [NODE_W-1:0]                dsp_node,

  // packer
  input  logic                             tile_free_valid,
  input  logic [$clog2(TILES)-1:0]         tile_free_index,
  output logic [TILES-1:0][SLOT_W+31:0]    tile_header,

  // status
  output logic [7:0]                       busy_tiles,
  output logic                             tiles_idle
);

  localparam int TILE_W = $clog2(TILES);
  localparam int GROUPS = ENTRIES / 16;

  function automatic logic [3:0] first16(input logic [15:0] bits);
    first16 = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first16 = 4'(i);
      end
    end
  endfunction

  // ENTRY PICK, FIRST STAGE
  // Round robin over 256 ready bits in two levels of sixteen. This stage finds the bits at or
  // above the pointer in the pointer's group and the next group with any ready bit.
  logic [ENTRY_W-1:0] entry_ptr;
  logic [GROUPS-1:0]  group_any;
  logic [15:0]        pointer_group;
  logic [15:0]        above_entry;
  logic [GROUPS-1:0]  above_group;
  logic [GROUPS-1:0]  later_groups;

  logic [15:0]        upper_q;
  logic [15:0]        upper_high_q;
  logic [3:0]         pointer_group_q;
  logic [3:0]         next_group_q;
  logic               next_group_valid_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |ready[16*g +: 16];
      above_group[g] = 4'(g) > entry_ptr[7:4];
    end
    for (int i = 0; i < 16; i++) begin
      above_entry[i] = 4'(i) >= entry_ptr[3:0];
    end
    pointer_group = ready[16*entry_ptr[7:4] +: 16];
    later_groups = group_any & above_group;
  end

  always_ff @(posedge clk) begin
    upper_q <= pointer_group & above_entry;
    upper_high_q <= slot_high[16*entry_ptr[7:4] +: 16];
    pointer_group_q <= entry_ptr[7:4];
    next_group_q <= (|later_groups) ? first16(later_groups) : first16(group_any);
    next_group_valid_q <= |group_any;
  end

  // ENTRY PICK, SECOND STAGE
  // The slot bits of the candidate's group are registered beside it, so that the node table
  // read selects bit 8 of the slot from sixteen flops rather than from all 256 entries. A ready
  // entry keeps its slot bit until it is taken.
  logic [15:0]        chosen_group;
  logic [15:0]        chosen_high;
  logic               candidate_valid;
  logic [ENTRY_W-1:0] candidate_entry;
  logic [15:0]        candidate_high;

  assign chosen_group = ready[16*next_group_q +: 16];
  assign chosen_high = slot_high[16*next_group_q +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= (|upper_q) || (next_group_valid_q && (|chosen_group));
    end
  end

  always_ff @(posedge clk) begin
    if (|upper_q) begin
      candidate_entry <= {pointer_group_q, first16(upper_q)};
      candidate_high <= upper_high_q;
    end else begin
      candidate_entry <= {next_group_q, first16(chosen_group)};
      candidate_high <= chosen_high;
    end
  end

  // TILE PICK
  logic [TILES-1:0]   busy;
  logic [TILE_W-1:0]  tile_ptr;
  logic [TILES-1:0]   tile_open;
  logic               tile_found;
  logic [TILE_W-1:0]  tile_choice;
  logic               tile_valid;
  logic [TILE_W-1:0]  tile_pick;

  assign tile_open = ~busy & tile_mask;

  always_comb begin
    tile_found = 1'b0;
    tile_choice = '0;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (tile_open[i] && (TILE_W'(i) >= tile_ptr)) begin
        tile_found = 1'b1;
        tile_choice = TILE_W'(i);
      end
    end
    if (!tile_found) begin
      for (int i = TILES - 1; i >= 0; i--) begin
        if (tile_open[i]) begin
          tile_found = 1'b1;
          tile_choice = TILE_W'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= tile_found;
    end
  end

  always_ff @(posedge clk) begin
    tile_pick <= tile_choice;
  end

  // COMMIT
  // Both picks are registered, so a commit waits until they have been recomputed from the
  // state that the previous commit left.
  logic [1:0]  pick_age;
  logic        leaf_turn;
  logic        return_q1;
  logic        return_q2;
  logic        commit;
  logic        choose_leaf;
  logic [TILE_W-1:0] read_tile;

  assign choose_leaf = leaf_valid && (leaf_turn || !candidate_valid);
  assign commit = enable && (pick_age == 2'd2) && tile_valid && (leaf_valid || candidate_valid)
                  && !read_valid && !return_q1;
  assign leaf_pop = commit && choose_leaf;
  assign take_valid = commit && !choose_leaf;
  assign take_entry = candidate_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_age <= '0;
      leaf_turn <= 1'b1;
      entry_ptr <= '0;
      tile_ptr <= '0;
      busy <= '0;
    end else begin
      if (commit) begin
        pick_age <= '0;
        leaf_turn <= !choose_leaf;
        tile_ptr <= (tile_pick == TILE_W'(TILES - 1)) ? '0 : tile_pick + 1'b1;
        if (!choose_leaf) begin
          entry_ptr <= candidate_entry + 1'b1;
        end
      end else if (pick_age != 2'd2) begin
        pick_age <= pick_age + 1'b1;
      end
      for (int t = 0; t < TILES; t++) begin
        if (commit && (tile_pick == TILE_W'(t))) begin
          busy[t] <= 1'b1;
        end else if (tile_free_valid && (tile_free_index == TILE_W'(t))) begin
          busy[t] <= 1'b0;
        end
      end
    end
  end

  // NODE TABLE READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      return_q1 <= 1'b0;
      return_q2 <= 1'b0;
    end else begin
      if (commit) begin
        read_valid <= 1'b1;
      end else if (read_grant) begin
        read_valid <= 1'b0;
      end
      return_q1 <= read_valid && read_grant;
      return_q2 <= return_q1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      read_slot <= choose_leaf ? leaf_slot : {candidate_high[candidate_entry[3:0]], candidate_entry};
      read_tile <= tile_pick;
    end
  end

  // DISPATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        dsp_valid[t] <= return_q2 && (read_tile == TILE_W'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_q2) begin
      dsp_node <= {read_slot, read_data[N_SLOT_LSB-1:0]};
    end
  end

  // Each busy tile's slot and upper descriptor word stay here for the packer.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (return_q2 && (read_tile == TILE_W'(t))) begin
        tile_header[t] <= {read_slot, read_data[127:96]};
      end
    end
  end

  // STATUS
  logic [7:0] busy_count;

  always_comb begin
    busy_count = '0;
    for (int t = 0; t < TILES; t++) begin
      busy_count = busy_count + 8'(busy[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_tiles <= '0;
      tiles_idle <= 1'b0;
    end else begin
      busy_tiles <= busy_count;
      tiles_idle <= busy == '0;
    end
  end

endmodule
