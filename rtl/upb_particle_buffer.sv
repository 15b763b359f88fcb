// Particle buffer: two 256 x 128 macros, selected by particle index bit 0.
module upb_particle_buffer (
  input  logic         clk,
  input  logic         pb_ce    [2],
  input  logic         pb_we    [2],
  input  logic [7:0]   pb_addr  [2],
  input  logic [127:0] pb_wdata [2],
  output logic [127:0] pb_rdata [2]
);

  for (genvar p = 0; p < 2; p++) begin : g_macro
    upb_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (pb_ce[p]),
      .we    (pb_we[p]),
      .addr  (pb_addr[p]),
      .wdata (pb_wdata[p]),
      .rdata (pb_rdata[p])
    );
  end

endmodule
