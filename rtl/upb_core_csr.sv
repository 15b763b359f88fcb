// Core copy of the configuration, sticky errors, counters and status in the core_clk domain.
module upb_core_csr
  import upb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // REGISTER VIEW
  input  logic                view_ctrl_enable,
  input  logic [31:0]         view_inv_theta,
  input  logic [31:0]         view_root_size,
  input  logic [TILES-1:0]    view_tile_mask,
  input  logic                view_valid,
  input  logic [ERRORS_W-1:0] errors_clear,

  // CORE COPY
  output logic                core_enable,
  output logic [31:0]         core_inv_theta,
  output logic [31:0]         core_root_size,
  output logic [TILES-1:0]    core_tile_mask,

  // STATUS TOWARDS THE VIEW
  output logic [ERRORS_W-1:0] errors,
  output logic [31:0]         results,
  output logic [31:0]         particles,
  output logic                status_idle,
  output logic [7:0]          status_busy_tiles,

  // EVENTS FROM THE TOP UNITS
  input  logic                engine_idle,
  input  logic [7:0]          busy_tiles,
  input  logic [ERRORS_W-1:0] err_event,
  input  logic                result_event,
  input  logic                particle_event
);

  // CONFIGURATION COPY
  // With enable 0, or a tile mask that enables no tile, no node is dispatched, so a new copy
  // cannot split the nodes of one busy stretch between two configurations.
  logic copy;

  assign copy = view_valid && (!core_enable || engine_idle || !(|core_tile_mask));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_enable <= 1'b0;
      core_inv_theta <= FP_ONE;
      core_root_size <= FP_ONE;
      core_tile_mask <= '1;
    end else if (copy) begin
      core_enable <= view_ctrl_enable;
      core_inv_theta <= view_inv_theta;
      core_root_size <= view_root_size;
      core_tile_mask <= view_tile_mask;
    end
  end

  // STICKY ERRORS
  // errors_clear stays high for a whole cfg_clk cycle, two core cycles, so only its rising
  // edge clears. An event in the clearing cycle wins.
  logic [ERRORS_W-1:0] errors_clear_seen;
  logic [ERRORS_W-1:0] clear;

  assign clear = errors_clear & ~errors_clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_clear_seen <= '0;
      errors <= '0;
    end else begin
      errors_clear_seen <= errors_clear;
      errors <= (errors & ~clear) | err_event;
    end
  end

  // COUNTERS AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results <= '0;
      particles <= '0;
      status_idle <= 1'b0;
      status_busy_tiles <= '0;
    end else begin
      results <= results + 32'(result_event);
      particles <= particles + 32'(particle_event);
      status_idle <= engine_idle;
      status_busy_tiles <= busy_tiles;
    end
  end

endmodule
