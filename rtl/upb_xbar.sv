// Crossbar from the tiles, the packer and the ingress to the node store and particle buffer macros.
module upb_xbar
  import upb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // TILE AND PACKER PORTS
  input  logic              rq_valid  [TILES+1],
  input  logic              rq_write  [TILES+1],
  input  logic [ADDR_W-1:0] rq_addr   [TILES+1],
  input  logic [TAG_W-1:0]  rq_tag    [TILES+1],
  input  logic [63:0]       rq_wdata  [TILES+1],
  output logic              rq_credit [TILES+1],
  output logic              rp_valid  [TILES+1],
  output logic [TAG_W-1:0]  rp_tag    [TILES+1],
  output logic [63:0]       rp_data   [TILES+1],

  // INGRESS PARTICLE WRITES
  input  logic              pw_valid,
  input  logic [SLOT_W-1:0] pw_index,
  input  logic [127:0]      pw_data,
  output logic              pw_credit,

  // NODE STORE MACROS
  output logic              ns_ce    [2*RECORD_WORDS],
  output logic              ns_we    [2*RECORD_WORDS],
  output logic [7:0]        ns_addr  [2*RECORD_WORDS],
  output logic [63:0]       ns_wdata [2*RECORD_WORDS],
  input  logic [63:0]       ns_rdata [2*RECORD_WORDS],

  // PARTICLE BUFFER MACROS
  output logic              pb_ce    [2],
  output logic              pb_we    [2],
  output logic [7:0]        pb_addr  [2],
  output logic [127:0]      pb_wdata [2],
  input  logic [127:0]      pb_rdata [2]
);

  localparam int PORTS = TILES + 1;          // 64-bit requesters
  localparam int NODE_MACROS = 2 * RECORD_WORDS;
  localparam int QUEUE_W = 1 + ADDR_W + TAG_W + 64;
  localparam int PARTICLE_W = SLOT_W + 128;

  // REQUEST QUEUES
  logic              head_valid [PORTS];
  logic              head_write [PORTS];
  logic [ADDR_W-1:0] head_addr  [PORTS];
  logic [TAG_W-1:0]  head_tag   [PORTS];
  logic [63:0]       head_wdata [PORTS];
  logic [PORTS-1:0]  granted;
  logic [PORTS-1:0]  blocked;               // granted a particle read in the last cycle

  for (genvar r = 0; r < PORTS; r++) begin : g_port
    upb_xbar_queue #(
      .WIDTH (QUEUE_W),
      .DEPTH (XBAR_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (rq_valid[r]),
      .push_data  ({rq_write[r], rq_addr[r], rq_tag[r], rq_wdata[r]}),
      .pop        (granted[r]),
      .head_valid (head_valid[r]),
      .head_data  ({head_write[r], head_addr[r], head_tag[r], head_wdata[r]})
    );
  end

  logic              particle_valid;
  logic [SLOT_W-1:0] particle_index;
  logic [127:0]      particle_data;
  logic              particle_granted;

  upb_xbar_queue #(
    .WIDTH (PARTICLE_W),
    .DEPTH (XBAR_DEPTH)
  ) u_particle_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (pw_valid),
    .push_data  ({pw_index, pw_data}),
    .pop        (particle_granted),
    .head_valid (particle_valid),
    .head_data  ({particle_index, particle_data})
  );

  // TARGET DECODE
  // Address fields: space in bit 12, index in 11:3, word in 2:0. Node store target = word*2 + index[0].
  logic [PORTS-1:0] ns_request [NODE_MACROS];
  logic [PORTS:0]   pb_request [2];

  always_comb begin
    for (int r = 0; r < PORTS; r++) begin
      for (int t = 0; t < NODE_MACROS; t++) begin
        ns_request[t][r] = head_valid[r] && !blocked[r] && !head_addr[r][12]
                           && head_addr[r][2:0] == 3'(t / 2) && head_addr[r][3] == 1'(t % 2);
      end
      for (int p = 0; p < 2; p++) begin
        pb_request[p][r] = head_valid[r] && !blocked[r] && head_addr[r][12] && head_addr[r][3] == 1'(p);
      end
    end
    for (int p = 0; p < 2; p++) begin
      pb_request[p][PORTS] = particle_valid && particle_index[0] == 1'(p);
    end
  end

  // ARBITERS
  logic [PORTS-1:0] ns_grant [NODE_MACROS];
  logic [PORTS:0]   pb_grant [2];

  for (genvar t = 0; t < NODE_MACROS; t++) begin : g_node_arbiter
    upb_round_robin #(
      .N (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (ns_request[t]),
      .grant   (ns_grant[t])
    );
  end

  for (genvar p = 0; p < 2; p++) begin : g_particle_arbiter
    upb_round_robin #(
      .N (PORTS + 1)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (pb_request[p]),
      .grant   (pb_grant[p])
    );
  end

  // GRANTS PER REQUESTER
  logic [PORTS-1:0] particle_read_granted;

  always_comb begin
    granted = '0;
    for (int t = 0; t < NODE_MACROS; t++) begin
      granted = granted | ns_grant[t];
    end
    particle_read_granted = pb_grant[0][PORTS-1:0] | pb_grant[1][PORTS-1:0];
    granted = granted | particle_read_granted;
  end

  assign particle_granted = pb_grant[0][PORTS] | pb_grant[1][PORTS];

  // A particle read returns two beats, so its requester skips the next grant to keep the
  // second beat's return slot free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '0;
    end else begin
      blocked <= particle_read_granted;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < PORTS; r++) begin
        rq_credit[r] <= 1'b0;
      end
      pw_credit <= 1'b0;
    end else begin
      for (int r = 0; r < PORTS; r++) begin
        rq_credit[r] <= granted[r];
      end
      pw_credit <= particle_granted;
    end
  end

  // NODE STORE MACRO INPUTS
  logic             ns_write_next [NODE_MACROS];
  logic [7:0]       ns_addr_next  [NODE_MACROS];
  logic [63:0]      ns_wdata_next [NODE_MACROS];
  logic [TAG_W-1:0] ns_tag_next   [NODE_MACROS];
  logic [PORTS-1:0] ns_grant_macro [NODE_MACROS];
  logic [TAG_W-1:0] ns_tag_macro   [NODE_MACROS];

  always_comb begin
    for (int t = 0; t < NODE_MACROS; t++) begin
      ns_write_next[t] = 1'b0;
      ns_addr_next[t] = '0;
      ns_wdata_next[t] = '0;
      ns_tag_next[t] = '0;
      for (int r = 0; r < PORTS; r++) begin
        ns_write_next[t] = ns_write_next[t] | (ns_grant[t][r] & head_write[r]);
        ns_addr_next[t] = ns_addr_next[t] | ({8{ns_grant[t][r]}} & head_addr[r][11:4]);
        ns_wdata_next[t] = ns_wdata_next[t] | ({64{ns_grant[t][r]}} & head_wdata[r]);
        ns_tag_next[t] = ns_tag_next[t] | ({TAG_W{ns_grant[t][r]}} & head_tag[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NODE_MACROS; t++) begin
      if (!rst_n) begin
        ns_ce[t] <= 1'b0;
        ns_grant_macro[t] <= '0;
      end else begin
        ns_ce[t] <= |ns_grant[t];
        ns_grant_macro[t] <= ns_grant[t];
      end
      if (|ns_grant[t]) begin
        ns_we[t] <= ns_write_next[t];
        ns_addr[t] <= ns_addr_next[t];
        ns_wdata[t] <= ns_wdata_next[t];
        ns_tag_macro[t] <= ns_tag_next[t];
      end
    end
  end

  // PARTICLE BUFFER MACRO INPUTS
  // Only the ingress writes particles, so one data register serves both macros.
  logic [7:0]       pb_addr_next  [2];
  logic [TAG_W-1:0] pb_tag_next   [2];
  logic [PORTS-1:0] pb_grant_macro [2];
  logic [TAG_W-1:0] pb_tag_macro   [2];
  logic [127:0]     particle_wdata;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pb_addr_next[p] = {8{pb_grant[p][PORTS]}} & particle_index[8:1];
      pb_tag_next[p] = '0;
      for (int r = 0; r < PORTS; r++) begin
        pb_addr_next[p] = pb_addr_next[p] | ({8{pb_grant[p][r]}} & head_addr[r][11:4]);
        pb_tag_next[p] = pb_tag_next[p] | ({TAG_W{pb_grant[p][r]}} & head_tag[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        pb_ce[p] <= 1'b0;
        pb_grant_macro[p] <= '0;
      end else begin
        pb_ce[p] <= |pb_grant[p];
        pb_grant_macro[p] <= pb_grant[p][PORTS-1:0];
      end
      if (|pb_grant[p]) begin
        pb_we[p] <= pb_grant[p][PORTS];
        pb_addr[p] <= pb_addr_next[p];
        pb_tag_macro[p] <= pb_tag_next[p];
      end
    end
    if (particle_granted) begin
      particle_wdata <= particle_data;
    end
  end

  assign pb_wdata[0] = particle_wdata;
  assign pb_wdata[1] = particle_wdata;

  // MACRO READ CYCLE
  logic [PORTS-1:0] ns_grant_read [NODE_MACROS];
  logic             ns_was_read   [NODE_MACROS];
  logic [TAG_W-1:0] ns_tag_read   [NODE_MACROS];
  logic [PORTS-1:0] pb_grant_read [2];
  logic [TAG_W-1:0] pb_tag_read   [2];

  always_ff @(posedge clk) begin
    for (int t = 0; t < NODE_MACROS; t++) begin
      if (!rst_n) begin
        ns_grant_read[t] <= '0;
      end else begin
        ns_grant_read[t] <= ns_grant_macro[t];
      end
      ns_was_read[t] <= !ns_we[t];
      ns_tag_read[t] <= ns_tag_macro[t];
    end
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        pb_grant_read[p] <= '0;
      end else begin
        pb_grant_read[p] <= pb_grant_macro[p];
      end
      pb_tag_read[p] <= pb_tag_macro[p];
    end
  end

  // SECOND PARTICLE BEAT
  logic [PORTS-1:0] beat_grant [2];
  logic [TAG_W-1:0] beat_tag   [2];
  logic [63:0]      beat_data  [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        beat_grant[p] <= '0;
      end else begin
        beat_grant[p] <= pb_grant_read[p];
      end
      if (|pb_grant_read[p]) begin
        beat_tag[p] <= pb_tag_read[p] + TAG_W'(1);
        beat_data[p] <= pb_rdata[p][127:64];
      end
    end
  end

  // RETURN REGISTERS
  logic             return_valid [PORTS];
  logic [TAG_W-1:0] return_tag   [PORTS];
  logic [63:0]      return_data  [PORTS];

  always_comb begin
    for (int r = 0; r < PORTS; r++) begin
      return_valid[r] = 1'b0;
      return_tag[r] = '0;
      return_data[r] = '0;
      for (int t = 0; t < NODE_MACROS; t++) begin
        return_valid[r] = return_valid[r] | ns_grant_read[t][r];
        return_tag[r] = return_tag[r] | ({TAG_W{ns_grant_read[t][r]}} & ns_tag_read[t]);
        return_data[r] = return_data[r] | ({64{ns_grant_read[t][r] & ns_was_read[t]}} & ns_rdata[t]);
      end
      for (int p = 0; p < 2; p++) begin
        return_valid[r] = return_valid[r] | pb_grant_read[p][r] | beat_grant[p][r];
        return_tag[r] = return_tag[r] | ({TAG_W{pb_grant_read[p][r]}} & pb_tag_read[p])
                        | ({TAG_W{beat_grant[p][r]}} & beat_tag[p]);
        return_data[r] = return_data[r] | ({64{pb_grant_read[p][r]}} & pb_rdata[p][63:0])
                         | ({64{beat_grant[p][r]}} & beat_data[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < PORTS; r++) begin
      if (!rst_n) begin
        rp_valid[r] <= 1'b0;
      end else begin
        rp_valid[r] <= return_valid[r];
      end
      rp_tag[r] <= return_tag[r];
      rp_data[r] <= return_data[r];
    end
  end

endmodule
