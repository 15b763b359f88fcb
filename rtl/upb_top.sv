// Multipole upward-pass engine: tiles, memories, ingress, scoreboard, dispatch and result packing.
module upb_top
  import upb_pkg::*;
(
  // clocks and resets
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,

  // node descriptors
  input  logic          nd_tvalid,
  input  logic [127:0]  nd_tdata,
  input  logic [8:0]    nd_tuser,
  output logic          nd_credit,

  // slot release
  output logic          nd_rel_valid,
  output logic [8:0]    nd_rel_slot,
  output logic [3:0]    nd_rel_count,

  // particles
  input  logic          pt_tvalid,
  input  logic [127:0]  pt_tdata,
  input  logic          pt_tlast,
  output logic          pt_credit,

  // results
  output logic          rs_tvalid,
  output logic [127:0]  rs_tdata,
  output logic          rs_tlast,
  input  logic          rs_tready,

  // registers
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [7:0]    axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [7:0]    axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic          irq,

  // test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int TILE_W = $clog2(TILES);
  localparam int PORTS = TILES + 1;

  // RESET TREE
  // Each domain's synchronized reset passes two more registers before it reaches the units.
  logic core_rst_sync;
  logic cfg_rst_sync;
  logic [1:0] core_rst_stage;
  logic [1:0] cfg_rst_stage;
  logic core_rst;
  logic cfg_rst;

  upb_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync)
  );

  upb_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_rst_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_stage <= {core_rst_stage[0], core_rst_sync};
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_stage <= {cfg_rst_stage[0], cfg_rst_sync};
  end

  assign core_rst = core_rst_stage[1];
  assign cfg_rst = cfg_rst_stage[1];

  // CONFIGURATION
  logic                core_enable;
  logic [31:0]         core_inv_theta;
  logic [31:0]         core_root_size;
  logic [TILES-1:0]    core_tile_mask;
  logic                view_ctrl_enable;
  logic [31:0]         view_inv_theta;
  logic [31:0]         view_root_size;
  logic [TILES-1:0]    view_tile_mask;
  logic                view_valid;
  logic [ERRORS_W-1:0] errors_clear;
  logic [ERRORS_W-1:0] errors;
  logic [31:0]         results;
  logic [31:0]         particles;
  logic                status_idle;
  logic [7:0]          status_busy_tiles;
  logic                engine_idle;
  logic [7:0]          busy_tiles;
  logic [ERRORS_W-1:0] err_event;
  logic                result_event;
  logic                particle_event;

  upb_cfg_regs u_cfg_regs (
    .clk               (cfg_clk),
    .rst_n             (cfg_rst),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .irq               (irq),
    .view_ctrl_enable  (view_ctrl_enable),
    .view_inv_theta    (view_inv_theta),
    .view_root_size    (view_root_size),
    .view_tile_mask    (view_tile_mask),
    .view_valid        (view_valid),
    .errors_clear      (errors_clear),
    .core_enable       (core_enable),
    .core_inv_theta    (core_inv_theta),
    .core_root_size    (core_root_size),
    .core_tile_mask    (core_tile_mask),
    .errors            (errors),
    .results           (results),
    .particles         (particles),
    .status_idle       (status_idle),
    .status_busy_tiles (status_busy_tiles)
  );

  upb_core_csr u_core_csr (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .view_ctrl_enable  (view_ctrl_enable),
    .view_inv_theta    (view_inv_theta),
    .view_root_size    (view_root_size),
    .view_tile_mask    (view_tile_mask),
    .view_valid        (view_valid),
    .errors_clear      (errors_clear),
    .core_enable       (core_enable),
    .core_inv_theta    (core_inv_theta),
    .core_root_size    (core_root_size),
    .core_tile_mask    (core_tile_mask),
    .errors            (errors),
    .results           (results),
    .particles         (particles),
    .status_idle       (status_idle),
    .status_busy_tiles (status_busy_tiles),
    .engine_idle       (engine_idle),
    .busy_tiles        (busy_tiles),
    .err_event         (err_event),
    .result_event      (result_event),
    .particle_event    (particle_event)
  );

  // INGRESS
  logic                pw_valid;
  logic [8:0]          pw_index;
  logic [127:0]        pw_data;
  logic                pw_credit;
  logic                table_write;
  logic [SLOT_W-1:0]   table_slot;
  logic [127:0]        table_data;
  logic                table_hold;
  logic                arrive_valid;
  logic [SLOT_W-1:0]   arrive_slot;
  logic [COUNT_W-1:0]  arrive_count;
  logic                arrive_leaf;
  logic                leaf_push;
  logic [SLOT_W-1:0]   leaf_push_slot;
  logic                free_valid;
  logic [BLOCK_W-1:0]  free_block;
  logic                ingress_idle;
  logic                err_group_mismatch;
  logic                err_nd_no_credit;
  logic                err_pt_no_credit;

  upb_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_rst),
    .nd_tvalid          (nd_tvalid),
    .nd_tdata           (nd_tdata),
    .nd_tuser           (nd_tuser),
    .nd_credit          (nd_credit),
    .pt_tvalid          (pt_tvalid),
    .pt_tdata           (pt_tdata),
    .pt_tlast           (pt_tlast),
    .pt_credit          (pt_credit),
    .pw_valid           (pw_valid),
    .pw_index           (pw_index),
    .pw_data            (pw_data),
    .pw_credit          (pw_credit),
    .table_write        (table_write),
    .table_slot         (table_slot),
    .table_data         (table_data),
    .table_hold         (table_hold),
    .arrive_valid       (arrive_valid),
    .arrive_slot        (arrive_slot),
    .arrive_count       (arrive_count),
    .arrive_leaf        (arrive_leaf),
    .leaf_valid         (leaf_push),
    .leaf_slot          (leaf_push_slot),
    .free_valid         (free_valid),
    .free_block         (free_block),
    .idle               (ingress_idle),
    .particle_event     (particle_event),
    .err_group_mismatch (err_group_mismatch),
    .err_nd_no_credit   (err_nd_no_credit),
    .err_pt_no_credit   (err_pt_no_credit)
  );

  // NODE TABLE
  logic                read_valid;
  logic [SLOT_W-1:0]   read_slot;
  logic                read_grant;
  logic [127:0]        read_data;

  upb_node_table u_node_table (
    .clk         (core_clk),
    .rst_n       (core_rst),
    .write_valid (table_write),
    .write_slot  (table_slot),
    .write_data  (table_data),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_grant  (read_grant),
    .read_data   (read_data),
    .write_hold  (table_hold)
  );

  // SCOREBOARD
  logic [ENTRIES-1:0]  ready;
  logic [ENTRIES-1:0]  slot_high;
  logic                take_valid;
  logic [ENTRY_W-1:0]  take_entry;
  logic                credit_valid;
  logic [SLOT_W-1:0]   credit_slot;
  logic                scoreboard_idle;
  logic                err_count_mismatch;
  logic                err_slot_reuse;

  upb_scoreboard u_scoreboard (
    .clk                (core_clk),
    .rst_n              (core_rst),
    .arrive_valid       (arrive_valid),
    .arrive_slot        (arrive_slot),
    .arrive_count       (arrive_count),
    .arrive_leaf        (arrive_leaf),
    .credit_valid       (credit_valid),
    .credit_slot        (credit_slot),
    .release_valid      (nd_rel_valid),
    .release_entry      (nd_rel_slot[ENTRY_W-1:0]),
    .release_count      (nd_rel_count),
    .take_valid         (take_valid),
    .take_entry         (take_entry),
    .ready              (ready),
    .slot_high          (slot_high),
    .idle               (scoreboard_idle),
    .err_count_mismatch (err_count_mismatch),
    .err_slot_reuse     (err_slot_reuse)
  );

  // LEAF QUEUE
  logic                leaf_valid;
  logic [SLOT_W-1:0]   leaf_slot;
  logic                leaf_pop;

  upb_leaf_queue u_leaf_queue (
    .clk        (core_clk),
    .rst_n      (core_rst),
    .push       (leaf_push),
    .push_slot  (leaf_push_slot),
    .pop        (leaf_pop),
    .head_valid (leaf_valid),
    .head_slot  (leaf_slot)
  );

  // DISPATCHER
  logic [TILES-1:0]               dsp_valid;
  logic [NODE_W-1:0]              dsp_node;
  logic                           tile_free_valid;
  logic [TILE_W-1:0]              tile_free_index;
  logic [TILES-1:0][SLOT_W+31:0]  tile_header;
  logic                           tiles_idle;

  upb_dispatcher u_dispatcher (
    .clk             (core_clk),
    .rst_n           (core_rst),
    .enable          (core_enable),
    .tile_mask       (core_tile_mask),
    .ready           (ready),
    .slot_high       (slot_high),
    .take_valid      (take_valid),
    .take_entry      (take_entry),
    .leaf_valid      (leaf_valid),
    .leaf_slot       (leaf_slot),
    .leaf_pop        (leaf_pop),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .dsp_valid       (dsp_valid),
    .dsp_node        (dsp_node),
    .tile_free_valid (tile_free_valid),
    .tile_free_index (tile_free_index),
    .tile_header     (tile_header),
    .busy_tiles      (busy_tiles),
    .tiles_idle      (tiles_idle)
  );

  // TILES
  logic                           rq_valid  [PORTS];
  logic                           rq_write  [PORTS];
  logic [ADDR_W-1:0]              rq_addr   [PORTS];
  logic [TAG_W-1:0]               rq_tag    [PORTS];
  logic [63:0]                    rq_wdata  [PORTS];
  logic                           rq_credit [PORTS];
  logic                           rp_valid  [PORTS];
  logic [TAG_W-1:0]               rp_tag    [PORTS];
  logic [63:0]                    rp_data   [PORTS];
  logic [TILES-1:0]               ret_valid;
  logic [TILES-1:0][31:0]         ret_radius;
  logic [TILES-1:0]               ret_ack;
  logic [TILES-1:0][1:0]          tile_scan_in;
  logic [TILES-1:0][1:0]          tile_scan_out;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    upb_tile u_tile (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst),
      .dsp_valid      (dsp_valid[t]),
      .dsp_node       (dsp_node),
      .ret_valid      (ret_valid[t]),
      .ret_radius     (ret_radius[t]),
      .ret_ack        (ret_ack[t]),
      .mem_req_valid  (rq_valid[t]),
      .mem_req_write  (rq_write[t]),
      .mem_req_addr   (rq_addr[t]),
      .mem_req_tag    (rq_tag[t]),
      .mem_req_wdata  (rq_wdata[t]),
      .mem_req_credit (rq_credit[t]),
      .mem_rsp_valid  (rp_valid[t]),
      .mem_rsp_tag    (rp_tag[t]),
      .mem_rsp_data   (rp_data[t]),
      .csr_inv_theta  (core_inv_theta),
      .csr_root_size  (core_root_size),
      .scan_en        (scan_en),
      .scan_in        (tile_scan_in[t]),
      .scan_out       (tile_scan_out[t])
    );
  end

  // PACKER
  logic                packer_idle;
  logic                root_event;

  assign rq_write[PACKER_PORT] = 1'b0;
  assign rq_wdata[PACKER_PORT] = '0;

  upb_packer u_packer (
    .clk             (core_clk),
    .rst_n           (core_rst),
    .ret_valid       (ret_valid),
    .ret_radius      (ret_radius),
    .ret_ack         (ret_ack),
    .tile_header     (tile_header),
    .rq_valid        (rq_valid[PACKER_PORT]),
    .rq_addr         (rq_addr[PACKER_PORT]),
    .rq_tag          (rq_tag[PACKER_PORT]),
    .rq_credit       (rq_credit[PACKER_PORT]),
    .rp_valid        (rp_valid[PACKER_PORT]),
    .rp_tag          (rp_tag[PACKER_PORT]),
    .rp_data         (rp_data[PACKER_PORT]),
    .rs_tvalid       (rs_tvalid),
    .rs_tdata        (rs_tdata),
    .rs_tlast        (rs_tlast),
    .rs_tready       (rs_tready),
    .credit_valid    (credit_valid),
    .credit_slot     (credit_slot),
    .free_valid      (free_valid),
    .free_block      (free_block),
    .tile_free_valid (tile_free_valid),
    .tile_free_index (tile_free_index),
    .nd_rel_valid    (nd_rel_valid),
    .nd_rel_slot     (nd_rel_slot),
    .nd_rel_count    (nd_rel_count),
    .idle            (packer_idle),
    .result_event    (result_event),
    .root_event      (root_event)
  );

  // CROSSBAR AND MEMORIES
  logic          ns_ce    [2*RECORD_WORDS];
  logic          ns_we    [2*RECORD_WORDS];
  logic [7:0]    ns_addr  [2*RECORD_WORDS];
  logic [63:0]   ns_wdata [2*RECORD_WORDS];
  logic [63:0]   ns_rdata [2*RECORD_WORDS];
  logic          pb_ce    [2];
  logic          pb_we    [2];
  logic [7:0]    pb_addr  [2];
  logic [127:0]  pb_wdata [2];
  logic [127:0]  pb_rdata [2];

  upb_xbar #(
    .PACKER_WRITES (1'b0)
  ) u_xbar (
    .clk       (core_clk),
    .rst_n     (core_rst),
    .rq_valid  (rq_valid),
    .rq_write  (rq_write),
    .rq_addr   (rq_addr),
    .rq_tag    (rq_tag),
    .rq_wdata  (rq_wdata),
    .rq_credit (rq_credit),
    .rp_valid  (rp_valid),
    .rp_tag    (rp_tag),
    .rp_data   (rp_data),
    .pw_valid  (pw_valid),
    .pw_index  (pw_index),
    .pw_data   (pw_data),
    .pw_credit (pw_credit),
    .ns_ce     (ns_ce),
    .ns_we     (ns_we),
    .ns_addr   (ns_addr),
    .ns_wdata  (ns_wdata),
    .ns_rdata  (ns_rdata),
    .pb_ce     (pb_ce),
    .pb_we     (pb_we),
    .pb_addr   (pb_addr),
    .pb_wdata  (pb_wdata),
    .pb_rdata  (pb_rdata)
  );

  upb_node_store u_node_store (
    .clk      (core_clk),
    .ns_ce    (ns_ce),
    .ns_we    (ns_we),
    .ns_addr  (ns_addr),
    .ns_wdata (ns_wdata),
    .ns_rdata (ns_rdata)
  );

  upb_particle_buffer u_particle_buffer (
    .clk      (core_clk),
    .pb_ce    (pb_ce),
    .pb_we    (pb_we),
    .pb_addr  (pb_addr),
    .pb_wdata (pb_wdata),
    .pb_rdata (pb_rdata)
  );

  // STATUS AND EVENTS
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      engine_idle <= 1'b0;
      err_event <= '0;
    end else begin
      engine_idle <= ingress_idle && scoreboard_idle && tiles_idle && packer_idle;
      err_event[ERR_COUNT_MISMATCH] <= err_count_mismatch;
      err_event[ERR_SLOT_REUSE] <= err_slot_reuse;
      err_event[ERR_GROUP_MISMATCH] <= err_group_mismatch;
      err_event[ERR_ND_NO_CREDIT] <= err_nd_no_credit;
      err_event[ERR_PT_NO_CREDIT] <= err_pt_no_credit;
      err_event[ERR_ROOT_DONE] <= root_event;
    end
  end

  // SCAN CHAINS
  // Chain k runs through both chains of tile 2k and then both chains of tile 2k + 1. Chains
  // 6 and 7 hold the top's own core_clk and cfg_clk flops once they are stitched after placement.
  for (genvar t = 0; t < TILES; t++) begin : g_scan
    if (t % 2 == 0) begin : g_first
      assign tile_scan_in[t][0] = scan_in[t / 2];
    end else begin : g_second
      assign tile_scan_in[t][0] = tile_scan_out[t - 1][1];
    end
    assign tile_scan_in[t][1] = tile_scan_out[t][0];
  end

  for (genvar k = 0; k < 6; k++) begin : g_scan_out
    if (2 * k + 1 < TILES) begin : g_pair
      assign scan_out[k] = tile_scan_out[2 * k + 1][1];
    end else if (2 * k < TILES) begin : g_single
      assign scan_out[k] = tile_scan_out[2 * k][1];
    end else begin : g_none
      assign scan_out[k] = 1'b0;
    end
  end

  assign scan_out[7:6] = '0;

endmodule
