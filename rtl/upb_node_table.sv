// Node table: descriptors in two single-port banks selected by slot bit 0.
module upb_node_table
  import upb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // write from the ingress
  input  logic               write_valid,
  input  logic [SLOT_W-1:0]  write_slot,
  input  logic [127:0]       write_data,

  // read for the dispatcher
  input  logic               read_valid,
  input  logic [SLOT_W-1:0]  read_slot,
  output logic               read_grant,
  output logic [127:0]       read_data,
  output logic               write_hold
);

  // ARBITRATION
  // A write to the bank wins over the read. A read that has lost once holds off every write
  // in the next cycle, so it waits at most one cycle.
  logic       conflict;
  logic [1:0] write_bank;
  logic [1:0] read_bank;

  assign conflict = write_valid && (write_slot[0] == read_slot[0]);
  assign read_grant = read_valid && !conflict;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_bank[b] = write_valid && (write_slot[0] == 1'(b));
      read_bank[b] = read_grant && (read_slot[0] == 1'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hold <= 1'b0;
    end else begin
      write_hold <= read_valid && !read_grant;
    end
  end

  // MACRO INPUT REGISTERS
  logic [1:0]   ce_q;
  logic [1:0]   we_q;
  logic [7:0]   addr_q [2];
  logic [127:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      ce_q <= write_bank | read_bank;
      we_q <= write_bank;
    end
  end

  // Address and data load every cycle, because ce alone qualifies them.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      addr_q[b] <= write_bank[b] ? write_slot[8:1] : read_slot[8:1];
    end
    wdata_q <= write_data;
  end

  // BANKS
  logic [127:0] rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    upb_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce_q[b]),
      .we    (we_q[b]),
      .addr  (addr_q[b]),
      .wdata (wdata_q),
      .rdata (rdata[b])
    );
  end

  // READ RETURN
  // Data of a read granted in cycle t is on read_data in cycle t + 2.
  logic bank_q1;
  logic bank_q2;

  always_ff @(posedge clk) begin
    bank_q1 <= read_slot[0];
    bank_q2 <= bank_q1;
  end

  assign read_data = rdata[bank_q2];

endmodule
