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

  // ENTRY STATE
  // Before its descriptor an entry counts the credits it has received. The descriptor turns
  // that into the credits still missing, and dispatch, a leaf or a count error parks the
  // entry at CLOSED, where it is never ready and any credit is a count_mismatch.
  localparam logic [3:0] CLOSED = 4'd15;

  logic [ENTRIES-1:0]  arrived;
  logic [3:0]          tally [ENTRIES];
  logic [ENTRIES-1:0]  occupied;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      occupied[e] = arrived[e] || (tally[e] != 4'd0);
      ready[e] = arrived[e] && (tally[e] == 4'd0);
    end
  end

  // ADDRESSED ENTRIES
  logic [ENTRY_W-1:0]  arrive_entry;
  logic [ENTRY_W-1:0]  credit_entry;
  logic                arrive_reuse;
  logic                arrive_take;
  logic [3:0]          arrive_tally;
  logic [4:0]          arrive_missing;
  logic [3:0]          arrive_new;
  logic                credit_reuse;
  logic                credit_over;
  logic                credit_take;
  logic [3:0]          credit_tally;
  logic [3:0]          credit_new;

  assign arrive_entry = arrive_slot[ENTRY_W-1:0];
  assign credit_entry = credit_slot[ENTRY_W-1:0];

  // A second descriptor for an entry that its own slot already holds is dropped silently.
  assign arrive_reuse = occupied[arrive_entry] && (slot_high[arrive_entry] != arrive_slot[8]);
  assign arrive_take = arrive_valid && !arrive_reuse && !arrived[arrive_entry];
  assign arrive_tally = tally[arrive_entry];

  assign credit_tally = tally[credit_entry];
  assign credit_new = arrived[credit_entry] ? credit_tally - 4'd1 : credit_tally + 4'd1;
  assign credit_reuse = occupied[credit_entry] && (slot_high[credit_entry] != credit_slot[8]);
  assign credit_over = arrived[credit_entry] ? ((credit_tally == 4'd0) || (credit_tally == CLOSED))
                                             : (credit_tally == 4'd8);
  assign credit_take = credit_valid && !credit_reuse && !credit_over;

  // A credit and a descriptor for one entry in one cycle both count.
  assign arrive_missing = {1'b0, arrive_count} - {1'b0, arrive_tally}
                          - 5'(credit_take && (arrive_entry == credit_entry));
  assign arrive_new = (arrive_leaf || arrive_missing[4]) ? CLOSED : arrive_missing[3:0];

  // RELEASE RUN
  // A run of at most eight entries covers part of one aligned group of eight and part of the
  // next, so each entry checks two small masks instead of comparing against the run.
  logic [4:0]          run_group;
  logic [3:0]          run_end;
  logic [7:0]          first_mask;
  logic [7:0]          second_mask;
  logic [ENTRIES-1:0]  released;

  assign run_group = release_entry[7:3];
  assign run_end = {1'b0, release_entry[2:0]} + release_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      first_mask[i] = (3'(i) >= release_entry[2:0]) && (4'(i) < run_end);
      second_mask[i] = 4'(i + 8) < run_end;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      released[e] = release_valid
                    && (((5'(e / 8) == run_group) && first_mask[e % 8])
                        || ((5'(e / 8) == run_group + 5'd1) && second_mask[e % 8]));
    end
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
        end else if (arrive_take && (arrive_entry == ENTRY_W'(e))) begin
          arrived[e] <= 1'b1;
          tally[e] <= arrive_new;
        end else if (credit_take && (credit_entry == ENTRY_W'(e))) begin
          tally[e] <= credit_new;
        end else if (take_valid && (take_entry == ENTRY_W'(e))) begin
          tally[e] <= CLOSED;
        end
      end
    end
  end

  // The slot bit is only read while the entry is occupied, so it needs no reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (arrive_take && (arrive_entry == ENTRY_W'(e))) begin
        slot_high[e] <= arrive_slot[8];
      end else if (credit_take && (credit_entry == ENTRY_W'(e))) begin
        slot_high[e] <= credit_slot[8];
      end
    end
  end

  // EVENTS AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_count_mismatch <= 1'b0;
      err_slot_reuse <= 1'b0;
      idle <= 1'b0;
    end else begin
      err_count_mismatch <= (credit_valid && !credit_reuse && credit_over)
                            || (arrive_take && !arrive_leaf && arrive_missing[4]);
      err_slot_reuse <= (arrive_valid && arrive_reuse) || (credit_valid && credit_reuse);
      idle <= occupied == '0;
    end
  end

endmodule
