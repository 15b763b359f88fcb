// Scoreboard: per-entry child counts, slot ownership and ready internal nodes.
module upb_scoreboard
  import upb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // descriptor arrival from the ingress
  input  logic                arrive_valid,
  input  logic [SLOT_W-1:0]   arrive_slot,
  input  logic [COUNT_W-1:0]  arrive_count,
  input  logic                arrive_leaf,

  // child credit from the packer
  input  logic                credit_valid,
  input  logic [SLOT_W-1:0]   credit_slot,

  // slot release, as driven on nd_rel
  input  logic                release_valid,
  input  logic [ENTRY_W-1:0]  release_entry,
  input  logic [COUNT_W-1:0]  release_count,

  // dispatch
  input  logic                take_valid,
  input  logic [ENTRY_W-1:0]  take_entry,
  output logic [ENTRIES-1:0]  ready,
  output logic [ENTRIES-1:0]  slot_high,

  // status and events
  output logic                idle,
  output logic                err_count_mismatch,
  output logic                err_slot_reuse
);

  localparam int ROWS = 16;
  localparam int COLUMNS = ENTRIES / ROWS;
  localparam int GROUPS = ENTRIES / 8;

  // ENTRY STATE
  // Before its descriptor an entry counts the credits it has received. The descriptor turns
  // that into the credits still missing, and dispatch, a leaf or a count error parks the
  // entry at CLOSED, where it is never ready and any credit is a count_mismatch.
  localparam logic [3:0] CLOSED = 4'd15;

  logic [ENTRIES-1:0]  arrived;
  logic [3:0]          tally [ENTRIES];
  logic [ENTRIES-1:0]  occupied;
  logic [5:0]          state [ENTRIES];     // {arrived, slot_high, tally}

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      occupied[e] = arrived[e] || (tally[e] != 4'd0);
      ready[e] = arrived[e] && (tally[e] == 4'd0);
      state[e] = {arrived[e], slot_high[e], tally[e]};
    end
  end

  // INPUT STAGE
  // Arrivals, credits and releases are decoded into row and column selects here and applied
  // in the next cycle, all three alike, so that their order at the ports is kept. Dispatch is
  // not delayed, because the pick must clear its ready bit at once.
  logic [ROWS-1:0]     arrive_row;
  logic [COLUMNS-1:0]  arrive_column;
  logic                arrive_high;
  logic [COUNT_W-1:0]  arrive_count_q;
  logic                arrive_leaf_q;
  logic [ROWS-1:0]     credit_row;
  logic [COLUMNS-1:0]  credit_column;
  logic                credit_high;
  logic                same_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_row <= '0;
      credit_row <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        arrive_row[r] <= arrive_valid && (arrive_slot[7:4] == 4'(r));
        credit_row[r] <= credit_valid && (credit_slot[7:4] == 4'(r));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      arrive_column[c] <= arrive_slot[3:0] == 4'(c);
      credit_column[c] <= credit_slot[3:0] == 4'(c);
    end
    arrive_high <= arrive_slot[8];
    arrive_count_q <= arrive_count;
    arrive_leaf_q <= arrive_leaf;
    credit_high <= credit_slot[8];
    same_entry <= arrive_slot[ENTRY_W-1:0] == credit_slot[ENTRY_W-1:0];
  end

  // RELEASE RUN
  // A run of at most eight entries covers part of one aligned group of eight and part of the
  // next, so each entry checks two small masks instead of comparing against the run.
  logic [3:0]          run_end;
  logic [7:0]          first_next;
  logic [7:0]          second_next;
  logic [GROUPS-1:0]   release_group;
  logic [7:0]          first_mask;
  logic [7:0]          second_mask;
  logic [ENTRIES-1:0]  released;

  assign run_end = {1'b0, release_entry[2:0]} + release_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      first_next[i] = (3'(i) >= release_entry[2:0]) && (4'(i) < run_end);
      second_next[i] = 4'(i + 8) < run_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_group <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        release_group[g] <= release_valid && (release_entry[7:3] == 5'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    first_mask <= first_next;
    second_mask <= second_next;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      released[e] = (release_group[e / 8] && first_mask[e % 8])
                    || (release_group[(e / 8 + GROUPS - 1) % GROUPS] && second_mask[e % 8]);
    end
  end

  // DISPATCH SELECT
  logic [ROWS-1:0]     take_row;
  logic [COLUMNS-1:0]  take_column;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      take_row[r] = take_valid && (take_entry[7:4] == 4'(r));
    end
    for (int c = 0; c < COLUMNS; c++) begin
      take_column[c] = take_entry[3:0] == 4'(c);
    end
  end

  // ROW UNITS
  // Each row of sixteen entries reads its addressed entry through a small one-hot
  // multiplexer, decides on the arrival and the credit and writes the result back, so no
  // path spans more than one row.
  logic [ENTRIES-1:0]  arrive_hit;
  logic [ENTRIES-1:0]  credit_hit;
  logic [ENTRIES-1:0]  take_hit;
  logic [ROWS-1:0]     arrive_take;
  logic [3:0]          arrive_tally [ROWS];
  logic [ROWS-1:0]     credit_take;
  logic [3:0]          credit_tally [ROWS];
  logic [ROWS-1:0]     row_count_mismatch;
  logic [ROWS-1:0]     row_slot_reuse;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      arrive_hit[e] = arrive_row[e / COLUMNS] && arrive_column[e % COLUMNS];
      credit_hit[e] = credit_row[e / COLUMNS] && credit_column[e % COLUMNS];
      take_hit[e] = take_row[e / COLUMNS] && take_column[e % COLUMNS];
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [5:0]  arrive_read;
    logic [5:0]  credit_read;
    logic        arrive_reuse;
    logic        credit_reuse;
    logic        credit_over;
    logic [4:0]  missing;
    logic [4:0]  missing_less;
    logic [4:0]  arrive_missing;

    always_comb begin
      arrive_read = '0;
      credit_read = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        arrive_read = arrive_read | ({6{arrive_hit[r * COLUMNS + c]}} & state[r * COLUMNS + c]);
        credit_read = credit_read | ({6{credit_hit[r * COLUMNS + c]}} & state[r * COLUMNS + c]);
      end
    end

    // credit
    assign credit_reuse = (credit_read[5] || (credit_read[3:0] != 4'd0))
                          && (credit_read[4] != credit_high);
    assign credit_over = credit_read[5] ? ((credit_read[3:0] == 4'd0) || (credit_read[3:0] == CLOSED))
                                        : (credit_read[3:0] == 4'd8);
    assign credit_take[r] = credit_row[r] && !credit_reuse && !credit_over;
    assign credit_tally[r] = credit_read[5] ? credit_read[3:0] - 4'd1 : credit_read[3:0] + 4'd1;

    // arrival
    // A second descriptor for an entry that its own slot already holds is dropped silently.
    // A credit for the same entry in the same cycle counts as well, so both outcomes are
    // prepared and the credit decision picks one late.
    assign arrive_reuse = (arrive_read[5] || (arrive_read[3:0] != 4'd0))
                          && (arrive_read[4] != arrive_high);
    assign arrive_take[r] = arrive_row[r] && !arrive_reuse && !arrive_read[5];
    assign missing = {1'b0, arrive_count_q} - {1'b0, arrive_read[3:0]};
    assign missing_less = missing - 5'd1;
    assign arrive_missing = (same_entry && credit_take[r]) ? missing_less : missing;
    assign arrive_tally[r] = (arrive_leaf_q || arrive_missing[4]) ? CLOSED : arrive_missing[3:0];

    // errors
    assign row_count_mismatch[r] = (credit_row[r] && !credit_reuse && credit_over)
                                   || (arrive_take[r] && !arrive_leaf_q && arrive_missing[4]);
    assign row_slot_reuse[r] = (arrive_row[r] && arrive_reuse) || (credit_row[r] && credit_reuse);
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        tally[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (released[e]) begin
          arrived[e] <= 1'b0;
          tally[e] <= '0;
        end else if (arrive_hit[e] && arrive_take[e / COLUMNS]) begin
          arrived[e] <= 1'b1;
          tally[e] <= arrive_tally[e / COLUMNS];
        end else if (credit_hit[e] && credit_take[e / COLUMNS]) begin
          tally[e] <= credit_tally[e / COLUMNS];
        end else if (take_hit[e]) begin
          tally[e] <= CLOSED;
        end
      end
    end
  end

  // The slot bit is only read while the entry is occupied, so it needs no reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (arrive_hit[e] && arrive_take[e / COLUMNS]) begin
        slot_high[e] <= arrive_high;
      end else if (credit_hit[e] && credit_take[e / COLUMNS]) begin
        slot_high[e] <= credit_high;
      end
    end
  end

  // EVENTS AND STATUS
  // An arrival or credit still in the input stage counts as occupied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_count_mismatch <= 1'b0;
      err_slot_reuse <= 1'b0;
      idle <= 1'b0;
    end else begin
      err_count_mismatch <= |row_count_mismatch;
      err_slot_reuse <= |row_slot_reuse;
      idle <= (occupied == '0) && (arrive_row == '0) && (credit_row == '0);
    end
  end

endmodule
