// Crossbar from the tiles, the packer and the ingress to the node store and particle buffer macros.
module upb_xbar
  import upb_pkg::*;
#(
  parameter bit PACKER_WRITES = 1'b1        // 0 drops the packer's write fields from its queue
) (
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
  localparam int SOURCES = NODE_MACROS + 2;  // node store macros, then particle buffer macros
  localparam int KEY_W = 5;                  // {space, index[0], word}
  localparam int COPIES = 2;                 // return selects, each for 32 data bits
  localparam int SLICE = 64 / COPIES;

  // REQUEST QUEUES
  logic              head_valid [PORTS];
  logic [KEY_W-1:0]  head_key   [PORTS];
  logic              head_write [PORTS];
  logic [7:0]        head_row   [PORTS];
  logic [TAG_W-1:0]  head_tag   [PORTS];
  logic [63:0]       head_wdata [PORTS];
  logic [PORTS-1:0]  granted;
  logic [PORTS-1:0]  blocked;               // granted a particle read in the last cycle

  for (genvar r = 0; r < PORTS; r++) begin : g_port
    if (r == PACKER_PORT && !PACKER_WRITES) begin : g_reader
      upb_xbar_queue #(
        .KEY_W (KEY_W),
        .WIDTH (8 + TAG_W),
        .DEPTH (XBAR_DEPTH)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (rq_valid[r]),
        .push_key   ({rq_addr[r][12], rq_addr[r][3:0]}),
        .push_data  ({rq_addr[r][11:4], rq_tag[r]}),
        .pop        (granted[r]),
        .head_valid (head_valid[r]),
        .head_key   (head_key[r]),
        .head_data  ({head_row[r], head_tag[r]})
      );

      assign head_write[r] = 1'b0;
      assign head_wdata[r] = '0;
    end else begin : g_writer
      upb_xbar_queue #(
        .KEY_W (KEY_W),
        .WIDTH (1 + 8 + TAG_W + 64),
        .DEPTH (XBAR_DEPTH)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (rq_valid[r]),
        .push_key   ({rq_addr[r][12], rq_addr[r][3:0]}),
        .push_data  ({rq_write[r], rq_addr[r][11:4], rq_tag[r], rq_wdata[r]}),
        .pop        (granted[r]),
        .head_valid (head_valid[r]),
        .head_key   (head_key[r]),
        .head_data  ({head_write[r], head_row[r], head_tag[r], head_wdata[r]})
      );
    end
  end

  logic              particle_valid;
  logic              particle_macro;
  logic [7:0]        particle_row;
  logic [127:0]      particle_data;
  logic              particle_granted;

  upb_xbar_queue #(
    .KEY_W (1),
    .WIDTH (8 + 128),
    .DEPTH (XBAR_DEPTH)
  ) u_particle_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (pw_valid),
    .push_key   (pw_index[0]),
    .push_data  ({pw_index[8:1], pw_data}),
    .pop        (particle_granted),
    .head_valid (particle_valid),
    .head_key   (particle_macro),
    .head_data  ({particle_row, particle_data})
  );

  // TARGET DECODE
  // Node store target = word*2 + index[0].
  logic [PORTS-1:0] ns_request [NODE_MACROS];
  logic [PORTS:0]   pb_request [2];

  always_comb begin
    for (int r = 0; r < PORTS; r++) begin
      for (int t = 0; t < NODE_MACROS; t++) begin
        ns_request[t][r] = head_valid[r] && !blocked[r] && head_key[r] == {1'b0, 1'(t % 2), 3'(t / 2)};
      end
      for (int p = 0; p < 2; p++) begin
        pb_request[p][r] = head_valid[r] && !blocked[r] && head_key[r][4:3] == {1'b1, 1'(p)};
      end
    end
    for (int p = 0; p < 2; p++) begin
      pb_request[p][PORTS] = particle_valid && particle_macro == 1'(p);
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
  logic [SOURCES-1:0] source_grant [PORTS];  // one-hot target of each requester's grant
  logic [PORTS-1:0]   particle_read_granted;

  always_comb begin
    for (int r = 0; r < PORTS; r++) begin
      for (int t = 0; t < NODE_MACROS; t++) begin
        source_grant[r][t] = ns_grant[t][r];
      end
      for (int p = 0; p < 2; p++) begin
        source_grant[r][NODE_MACROS + p] = pb_grant[p][r];
      end
      granted[r] = |source_grant[r];
      particle_read_granted[r] = |source_grant[r][NODE_MACROS +: 2];
    end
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
  // The registers load in every cycle and hold zeros when their macro is idle, which keeps the
  // arbiter's grant off their load enables.
  logic        ns_write_next [NODE_MACROS];
  logic [7:0]  ns_addr_next  [NODE_MACROS];
  logic [63:0] ns_wdata_next [NODE_MACROS];

  always_comb begin
    for (int t = 0; t < NODE_MACROS; t++) begin
      ns_write_next[t] = 1'b0;
      ns_addr_next[t] = '0;
      ns_wdata_next[t] = '0;
      for (int r = 0; r < PORTS; r++) begin
        ns_write_next[t] = ns_write_next[t] | (ns_grant[t][r] & head_write[r]);
        ns_addr_next[t] = ns_addr_next[t] | ({8{ns_grant[t][r]}} & head_row[r]);
        ns_wdata_next[t] = ns_wdata_next[t] | ({64{ns_grant[t][r]}} & head_wdata[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NODE_MACROS; t++) begin
      if (!rst_n) begin
        ns_ce[t] <= 1'b0;
      end else begin
        ns_ce[t] <= |ns_grant[t];
      end
      ns_we[t] <= ns_write_next[t];
      ns_addr[t] <= ns_addr_next[t];
      ns_wdata[t] <= ns_wdata_next[t];
    end
  end

  // PARTICLE BUFFER MACRO INPUTS
  // Only the ingress writes particles, so one data register serves both macros. It follows the
  // particle queue's head, which is the granted write in the cycle after a grant.
  logic [7:0]   pb_addr_next [2];
  logic [127:0] particle_wdata;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pb_addr_next[p] = {8{pb_grant[p][PORTS]}} & particle_row;
      for (int r = 0; r < PORTS; r++) begin
        pb_addr_next[p] = pb_addr_next[p] | ({8{pb_grant[p][r]}} & head_row[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        pb_ce[p] <= 1'b0;
      end else begin
        pb_ce[p] <= |pb_grant[p];
      end
      pb_we[p] <= pb_grant[p][PORTS];
      pb_addr[p] <= pb_addr_next[p];
    end
    if (particle_valid) begin
      particle_wdata <= particle_data;
    end
  end

  assign pb_wdata[0] = particle_wdata;
  assign pb_wdata[1] = particle_wdata;

  // RESPONSE PIPELINE
  // Each requester has at most one access in each stage, so its tag, kind and source travel in
  // registers of its own rather than through the macros' muxes.
  logic                   macro_valid  [PORTS];
  logic                   macro_read   [PORTS];
  logic [TAG_W-1:0]       macro_tag    [PORTS];
  logic [SOURCES-1:0]     macro_source [PORTS];
  logic                   read_valid    [PORTS];
  logic                   read_particle [PORTS];
  logic [TAG_W-1:0]       read_tag      [PORTS];
  logic [SOURCES-1:0]     read_select   [PORTS][COPIES];
  logic                   second_beat  [PORTS];
  logic [1:0]             beat_select  [PORTS];

  always_ff @(posedge clk) begin
    for (int r = 0; r < PORTS; r++) begin
      if (!rst_n) begin
        macro_valid[r] <= 1'b0;
        macro_source[r] <= '0;
        read_valid[r] <= 1'b0;
        read_particle[r] <= 1'b0;
        second_beat[r] <= 1'b0;
      end else begin
        macro_valid[r] <= granted[r];
        macro_source[r] <= source_grant[r];
        read_valid[r] <= macro_valid[r];
        read_particle[r] <= |macro_source[r][NODE_MACROS +: 2];
        second_beat[r] <= read_particle[r];
      end
      macro_read[r] <= !head_write[r];
      macro_tag[r] <= head_tag[r];
      read_tag[r] <= macro_tag[r];
      beat_select[r] <= read_select[r][0][NODE_MACROS +: 2];
    end
  end

  // Return selects are copied per group of data bits and include the read bit, so a write
  // answers with zeros. The pipeline clears them two cycles into reset.
  always_ff @(posedge clk) begin
    for (int r = 0; r < PORTS; r++) begin
      for (int c = 0; c < COPIES; c++) begin
        read_select[r][c] <= macro_source[r] & {SOURCES{macro_read[r]}};
      end
    end
  end

  // SECOND PARTICLE BEAT
  logic         pb_reading [2];
  logic [63:0]  beat_data  [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        pb_reading[p] <= 1'b0;
      end else begin
        pb_reading[p] <= pb_ce[p] && !pb_we[p];
      end
      if (pb_reading[p]) begin
        beat_data[p] <= pb_rdata[p][127:64];
      end
    end
  end

  // RETURN REGISTERS
  logic [63:0] source_data [SOURCES];
  logic [63:0] return_data [PORTS];

  always_comb begin
    for (int t = 0; t < NODE_MACROS; t++) begin
      source_data[t] = ns_rdata[t];
    end
    for (int p = 0; p < 2; p++) begin
      source_data[NODE_MACROS + p] = pb_rdata[p][63:0];
    end
  end

  always_comb begin
    for (int r = 0; r < PORTS; r++) begin
      return_data[r] = '0;
      for (int c = 0; c < COPIES; c++) begin
        for (int s = 0; s < SOURCES; s++) begin
          return_data[r][SLICE*c +: SLICE] = return_data[r][SLICE*c +: SLICE]
                                             | ({SLICE{read_select[r][c][s]}} & source_data[s][SLICE*c +: SLICE]);
        end
        for (int p = 0; p < 2; p++) begin
          return_data[r][SLICE*c +: SLICE] = return_data[r][SLICE*c +: SLICE]
                                             | ({SLICE{beat_select[r][p]}} & beat_data[p][SLICE*c +: SLICE]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < PORTS; r++) begin
      if (!rst_n) begin
        rp_valid[r] <= 1'b0;
      end else begin
        rp_valid[r] <= read_valid[r] || second_beat[r];
      end
      rp_tag[r] <= second_beat[r] ? rp_tag[r] + TAG_W'(1) : read_tag[r];
      rp_data[r] <= return_data[r];
    end
  end

endmodule
