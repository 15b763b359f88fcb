// Reset synchronizer with a direct pin path in test mode.
module upb_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_n_synced;

  upb_sync #(.STAGES(upb_pkg::SYNC_STAGES)) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_synced)
  );

  // Scan shift and capture take the reset straight from the pin, so that the tester controls it.
  assign rst_n = test_mode ? rst_n_async : rst_n_synced;

endmodule
