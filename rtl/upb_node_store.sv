// Node moment store: ten 256 x 64 macros, one per record word and bank.
module upb_node_store
  import upb_pkg::*;
(
  input  logic        clk,
  input  logic        ns_ce    [2*RECORD_WORDS],
  input  logic        ns_we    [2*RECORD_WORDS],
  input  logic [7:0]  ns_addr  [2*RECORD_WORDS],
  input  logic [63:0] ns_wdata [2*RECORD_WORDS],
  output logic [63:0] ns_rdata [2*RECORD_WORDS]
);

  // Macro t holds word t/2 of the records in bank t%2.
  for (genvar t = 0; t < 2 * RECORD_WORDS; t++) begin : g_macro
    upb_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ns_ce[t]),
      .we    (ns_we[t]),
      .addr  (ns_addr[t]),
      .wdata (ns_wdata[t]),
      .rdata (ns_rdata[t])
    );
  end

endmodule
