// Self-checking testbench of the crossbar with the node store and particle buffer macros.
module upb_xbar_tb;
  import upb_pkg::*;

  localparam int PORTS = TILES + 1;
  localparam int NODE_MACROS = 2 * RECORD_WORDS;
  localparam int NODE_WORDS = NODE_MACROS * 256;
  localparam int PARTICLES = 512;
  localparam int TAGS = 1 << TAG_W;
  localparam int LATENCY = 5;        // request driven in cycle c, response seen at the edge ending c + 4

  localparam int KIND_NODE_READ = 0;
  localparam int KIND_NODE_WRITE = 1;
  localparam int KIND_PARTICLE_READ = 2;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  half_period_ns = 0.4255;

  always #(half_period_ns * 1ns) clk = ~clk;

  // DUT AND MACROS
  logic              rq_valid  [PORTS];
  logic              rq_write  [PORTS];
  logic [ADDR_W-1:0] rq_addr   [PORTS];
  logic [TAG_W-1:0]  rq_tag    [PORTS];
  logic [63:0]       rq_wdata  [PORTS];
  logic              rq_credit [PORTS];
  logic              rp_valid  [PORTS];
  logic [TAG_W-1:0]  rp_tag    [PORTS];
  logic [63:0]       rp_data   [PORTS];
  logic              pw_valid;
  logic [SLOT_W-1:0] pw_index;
  logic [127:0]      pw_data;
  logic              pw_credit;
  logic              ns_ce    [NODE_MACROS];
  logic              ns_we    [NODE_MACROS];
  logic [7:0]        ns_addr  [NODE_MACROS];
  logic [63:0]       ns_wdata [NODE_MACROS];
  logic [63:0]       ns_rdata [NODE_MACROS];
  logic              pb_ce    [2];
  logic              pb_we    [2];
  logic [7:0]        pb_addr  [2];
  logic [127:0]      pb_wdata [2];
  logic [127:0]      pb_rdata [2];

  upb_xbar dut (.*);

  upb_node_store u_node_store (
    .clk      (clk),
    .ns_ce    (ns_ce),
    .ns_we    (ns_we),
    .ns_addr  (ns_addr),
    .ns_wdata (ns_wdata),
    .ns_rdata (ns_rdata)
  );

  upb_particle_buffer u_particle_buffer (
    .clk      (clk),
    .pb_ce    (pb_ce),
    .pb_we    (pb_we),
    .pb_addr  (pb_addr),
    .pb_wdata (pb_wdata),
    .pb_rdata (pb_rdata)
  );

  // REFERENCE STATE
  logic [63:0]  node_ref [NODE_WORDS];      // location = macro * 256 + row
  logic [127:0] particle_ref [PARTICLES];
  int           node_readers [NODE_WORDS];
  bit           node_writing [NODE_WORDS];
  int           particle_readers [PARTICLES];
  bit           particle_writing [PARTICLES];

  int           credits [PORTS];
  bit           tag_busy [PORTS][TAGS];
  int           tag_kind [PORTS][TAGS];
  int           tag_location [PORTS][TAGS];
  longint       tag_issued [PORTS][TAGS];
  logic [63:0]  tag_expected [PORTS][TAGS];
  int           outstanding [PORTS];
  int           beat_due_tag [PORTS];        // tag of a second particle beat due in this edge, or -1
  longint       beat_due_cycle [PORTS];

  int           particle_credits;
  int           particle_queue [$];          // indices of particle writes not yet taken

  longint       cycle = 0;
  int           reset_edges = 0;
  longint       last_progress = 0;
  int           errors = 0;
  int           responses = 0;
  int           requests = 0;
  int           write_responses = 0;
  int           particle_beats = 0;
  int           max_latency = 0;
  int           collisions = 0;

  // STIMULUS CONTROL
  string        test_name;
  int           seed = 1;
  bit           issue_on = 1'b0;             // random requests from every port
  bit           exact_latency = 1'b0;        // every response must come exactly LATENCY edges after its request
  int           issue_percent = 60;
  int           write_percent = 25;
  int           particle_percent = 25;
  int           hot_percent = 0;             // requests aimed at node macro 0 and particle macro 0
  int           ingress_percent = 40;
  int           fill_node = NODE_WORDS;      // next location of the fill phase
  int           fill_particle = PARTICLES;
  int           fairness_target = -1;        // -1 off, 0 node macro 0, 1 particle macro 0
  longint       credit_cycle [PORTS + 1][1024];
  int           credit_count [PORTS + 1];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic int node_location(input logic [ADDR_W-1:0] address);
    return (int'(address[2:0]) * 2 + int'(address[3])) * 256 + int'(address[11:4]);
  endfunction

  function automatic logic [ADDR_W-1:0] node_address(input int location);
    int macro_index;
    int row;
    macro_index = location / 256;
    row = location % 256;
    return {1'b0, 8'(row), 1'(macro_index % 2), 3'(macro_index / 2)};
  endfunction

  function automatic int free_tag(input int port, input bit pair);
    for (int i = 0; i < TAGS; i++) begin
      int t;
      t = (int'($urandom()) & (TAGS - 1));
      if (pair) begin
        t = t & ~1;
        if (!tag_busy[port][t] && !tag_busy[port][t + 1]) begin
          return t;
        end
      end else if (!tag_busy[port][t]) begin
        return t;
      end
    end
    return -1;
  endfunction

  // One request from a port, chosen at random among the locations that no other access holds.
  task automatic issue(input int port);
    int kind;
    int location;
    int tag;
    int pick;
    logic [63:0] data;

    pick = int'($urandom_range(99));
    if (fill_node < NODE_WORDS) begin
      kind = KIND_NODE_WRITE;
    end else if (fairness_target == 0) begin
      kind = KIND_NODE_READ;
    end else if (fairness_target == 1) begin
      kind = KIND_PARTICLE_READ;
    end else if (pick < particle_percent) begin
      kind = KIND_PARTICLE_READ;
    end else if (pick < particle_percent + write_percent) begin
      kind = KIND_NODE_WRITE;
    end else begin
      kind = KIND_NODE_READ;
    end

    tag = free_tag(port, kind == KIND_PARTICLE_READ);
    if (tag < 0) begin
      return;
    end

    if (kind == KIND_PARTICLE_READ) begin
      location = int'($urandom_range(PARTICLES - 1));
      if (fairness_target == 1 || int'($urandom_range(99)) < hot_percent) begin
        location = int'($urandom_range(PARTICLES / 4 - 1)) * 2;
      end
      if (particle_writing[location]) begin
        return;
      end
      particle_readers[location]++;
      data = particle_ref[location][63:0];
      rq_write[port] <= 1'b0;
      rq_addr[port] <= {1'b1, 9'(location), 3'b000};
      rq_wdata[port] <= random64();
      tag_busy[port][tag + 1] = 1'b1;
      tag_kind[port][tag + 1] = kind;
      tag_location[port][tag + 1] = location;
      tag_expected[port][tag + 1] = particle_ref[location][127:64];
      tag_issued[port][tag + 1] = cycle;
    end else begin
      if (fill_node < NODE_WORDS) begin
        location = fill_node;
        fill_node++;
      end else if (fairness_target == 0 || int'($urandom_range(99)) < hot_percent) begin
        location = int'($urandom_range(255));
      end else begin
        location = int'($urandom_range(NODE_WORDS - 1));
      end
      if (node_writing[location] || (kind == KIND_NODE_WRITE && node_readers[location] != 0)) begin
        return;
      end
      rq_addr[port] <= node_address(location);
      if (kind == KIND_NODE_WRITE) begin
        data = random64();
        node_writing[location] = 1'b1;
        node_ref[location] = data;
        rq_write[port] <= 1'b1;
        rq_wdata[port] <= data;
        data = '0;
      end else begin
        node_readers[location]++;
        data = node_ref[location];
        rq_write[port] <= 1'b0;
        rq_wdata[port] <= random64();
      end
    end

    rq_valid[port] <= 1'b1;
    rq_tag[port] <= TAG_W'(tag);
    tag_busy[port][tag] = 1'b1;
    tag_kind[port][tag] = kind;
    tag_location[port][tag] = location;
    tag_expected[port][tag] = data;
    tag_issued[port][tag] = cycle;
    credits[port]--;
    outstanding[port]++;
    requests++;
  endtask

  task automatic issue_particle_write();
    int index;
    if (fill_particle < PARTICLES) begin
      index = fill_particle;
      fill_particle++;
    end else if (fairness_target == 1) begin
      index = PARTICLES / 2 + int'($urandom_range(PARTICLES / 4 - 1)) * 2;
    end else begin
      index = int'($urandom_range(PARTICLES - 1));
    end
    if (particle_writing[index] || particle_readers[index] != 0) begin
      return;
    end
    particle_writing[index] = 1'b1;
    particle_ref[index] = {random64(), random64()};
    pw_valid <= 1'b1;
    pw_index <= SLOT_W'(index);
    pw_data <= particle_ref[index];
    particle_queue.push_back(index);
    particle_credits--;
  endtask

  // RESPONSE CHECK
  task automatic check_response(input int port);
    int tag;
    int kind;
    int location;
    int latency;
    tag = int'(rp_tag[port]);
    if (!tag_busy[port][tag]) begin
      fail($sformatf("port %0d response with tag %0d that is not outstanding", port, tag));
      return;
    end
    kind = tag_kind[port][tag];
    location = tag_location[port][tag];
    latency = int'(cycle - tag_issued[port][tag]);

    if (beat_due_tag[port] >= 0) begin
      if (tag != beat_due_tag[port]) begin
        fail($sformatf("port %0d second particle beat expected with tag %0d, got tag %0d",
                       port, beat_due_tag[port], tag));
      end
      particle_beats++;
      particle_readers[location]--;
      outstanding[port]--;
      beat_due_tag[port] = -1;
    end else begin
      if (latency < LATENCY || (exact_latency && latency != LATENCY)) begin
        fail($sformatf("port %0d tag %0d answered after %0d cycles, expected %0d",
                       port, tag, latency, LATENCY));
      end
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (kind == KIND_PARTICLE_READ) begin
        beat_due_tag[port] = tag + 1;
      end else begin
        outstanding[port]--;
        if (kind == KIND_NODE_WRITE) begin
          node_writing[location] = 1'b0;
          write_responses++;
        end else begin
          node_readers[location]--;
        end
      end
    end

    if (rp_data[port] !== tag_expected[port][tag]) begin
      fail($sformatf("port %0d tag %0d data %h, expected %h", port, tag, rp_data[port],
                     tag_expected[port][tag]));
    end
    tag_busy[port][tag] = 1'b0;
    responses++;
    last_progress = cycle;
  endtask

  // CYCLE
  always @(posedge clk) begin
    cycle <= cycle + 1;

    for (int r = 0; r < PORTS; r++) begin
      rq_valid[r] <= 1'b0;
    end
    pw_valid <= 1'b0;

    reset_edges <= rst_n ? 0 : reset_edges + 1;

    if (!rst_n) begin
      // the first edge in reset still shows the last cycle before it
      for (int r = 0; r < PORTS && reset_edges > 0; r++) begin
        if (rp_valid[r] !== 1'b0 || rq_credit[r] !== 1'b0) begin
          fail($sformatf("port %0d answers or credits in reset", r));
        end
      end
      if (reset_edges > 0 && pw_credit !== 1'b0) begin
        fail("particle credit in reset");
      end
    end else begin
      // responses and credits of the last cycle
      for (int r = 0; r < PORTS; r++) begin
        if (beat_due_tag[r] >= 0 && rp_valid[r] !== 1'b1) begin
          fail($sformatf("port %0d second particle beat missing", r));
          beat_due_tag[r] = -1;
        end
        if (rp_valid[r] === 1'b1) begin
          check_response(r);
        end else if (rp_valid[r] !== 1'b0) begin
          fail($sformatf("port %0d rp_valid unknown", r));
        end
        if (rq_credit[r] === 1'b1) begin
          credits[r]++;
          if (credit_count[r] < 1024) begin
            credit_cycle[r][credit_count[r]] = cycle;
            credit_count[r]++;
          end
          last_progress = cycle;
          if (credits[r] > XBAR_DEPTH) begin
            fail($sformatf("port %0d has %0d credits", r, credits[r]));
          end
        end
      end
      if (pw_credit === 1'b1) begin
        int index;
        particle_credits++;
        if (credit_count[PORTS] < 1024) begin
          credit_cycle[PORTS][credit_count[PORTS]] = cycle;
          credit_count[PORTS]++;
        end
        last_progress = cycle;
        if (particle_queue.size() == 0) begin
          fail("particle credit without a write");
        end else begin
          index = particle_queue.pop_front();
          particle_writing[index] = 1'b0;
        end
        if (particle_credits > XBAR_DEPTH) begin
          fail($sformatf("ingress has %0d credits", particle_credits));
        end
      end

      // new requests
      if (issue_on) begin
        for (int r = 0; r < PORTS; r++) begin
          if (credits[r] > 0 && int'($urandom_range(99)) < issue_percent) begin
            issue(r);
          end
        end
        if (particle_credits > 0 && (fill_particle < PARTICLES || int'($urandom_range(99)) < ingress_percent)) begin
          issue_particle_write();
        end
      end
    end
  end

  // PHASES
  task automatic clear_state();
    for (int r = 0; r < PORTS; r++) begin
      credits[r] = XBAR_DEPTH;
      outstanding[r] = 0;
      beat_due_tag[r] = -1;
      for (int t = 0; t < TAGS; t++) begin
        tag_busy[r][t] = 1'b0;
      end
      credit_count[r] = 0;
    end
    credit_count[PORTS] = 0;
    for (int i = 0; i < NODE_WORDS; i++) begin
      node_readers[i] = 0;
      node_writing[i] = 1'b0;
    end
    for (int i = 0; i < PARTICLES; i++) begin
      particle_readers[i] = 0;
      particle_writing[i] = 1'b0;
    end
    particle_credits = XBAR_DEPTH;
    particle_queue.delete();
  endtask

  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    clear_state();
    rst_n = 1'b1;
  endtask

  task automatic drain(input string phase);
    longint start;
    issue_on = 1'b0;
    start = cycle;
    while (1) begin
      int busy;
      busy = particle_queue.size();
      for (int r = 0; r < PORTS; r++) begin
        busy += outstanding[r];
      end
      if (busy == 0) begin
        break;
      end
      if (cycle - start > 2000) begin
        fail($sformatf("%s did not drain: %0d accesses left", phase, busy));
        break;
      end
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    for (int r = 0; r < PORTS; r++) begin
      if (credits[r] != XBAR_DEPTH) begin
        fail($sformatf("%s: port %0d ends with %0d credits", phase, r, credits[r]));
      end
    end
    if (particle_credits != XBAR_DEPTH) begin
      fail($sformatf("%s: ingress ends with %0d credits", phase, particle_credits));
    end
  endtask

  task automatic fill();
    fill_node = 0;
    fill_particle = 0;
    issue_percent = 100;
    issue_on = 1'b1;
    while (fill_node < NODE_WORDS || fill_particle < PARTICLES) begin
      @(negedge clk);
    end
    drain("fill");
  endtask

  task automatic run_random(input int cycles);
    issue_on = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      if (cycle - last_progress > 200) begin
        fail("no progress for 200 cycles");
        break;
      end
    end
    drain("random traffic");
  endtask

  // Every port is sent one request at a time into an idle crossbar.
  task automatic run_latency();
    exact_latency = 1'b1;
    issue_percent = 100;
    for (int r = 0; r < PORTS; r++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int target = 0; target < (kind == KIND_PARTICLE_READ ? 2 : NODE_MACROS); target++) begin
          int tag;
          int location;
          longint sent;
          logic [63:0] data;
          @(negedge clk);
          tag = 2 * int'($urandom_range(TAGS / 2 - 1));
          location = int'($urandom_range(127)) * 2 + target;
          data = random64();
          sent = cycle - 1;
          rq_valid[r] <= 1'b1;
          rq_tag[r] <= TAG_W'(tag);
          rq_wdata[r] <= data;
          if (kind == KIND_PARTICLE_READ) begin
            rq_write[r] <= 1'b0;
            rq_addr[r] <= {1'b1, 9'(location), 3'b000};
            tag_expected[r][tag] = particle_ref[location][63:0];
            tag_expected[r][tag + 1] = particle_ref[location][127:64];
            tag_busy[r][tag + 1] = 1'b1;
            tag_kind[r][tag + 1] = kind;
            tag_location[r][tag + 1] = location;
            tag_issued[r][tag + 1] = sent;
            particle_readers[location]++;
          end else begin
            location = target * 256 + int'($urandom_range(255));
            rq_write[r] <= kind == KIND_NODE_WRITE;
            rq_addr[r] <= node_address(location);
            if (kind == KIND_NODE_WRITE) begin
              node_ref[location] = data;
              node_writing[location] = 1'b1;
              tag_expected[r][tag] = '0;
            end else begin
              node_readers[location]++;
              tag_expected[r][tag] = node_ref[location];
            end
          end
          tag_busy[r][tag] = 1'b1;
          tag_kind[r][tag] = kind;
          tag_location[r][tag] = location;
          tag_issued[r][tag] = sent;
          credits[r]--;
          outstanding[r]++;
          requests++;
          credit_count[r] = 0;
          repeat (9) @(negedge clk);
          if (outstanding[r] != 0) begin
            fail($sformatf("port %0d kind %0d target %0d: no response", r, kind, target));
            outstanding[r] = 0;
          end
          if (credit_count[r] != 1 || credit_cycle[r][0] != sent + 3) begin
            fail($sformatf("port %0d credit not seen exactly 3 edges after its request", r));
          end
        end
      end
    end

    // ingress credit
    for (int i = 0; i < 4; i++) begin
      longint sent;
      @(negedge clk);
      credit_count[PORTS] = 0;
      particle_ref[i] = {random64(), random64()};
      pw_valid <= 1'b1;
      pw_index <= SLOT_W'(i);
      pw_data <= particle_ref[i];
      particle_writing[i] = 1'b1;
      particle_queue.push_back(i);
      particle_credits--;
      sent = cycle - 1;
      repeat (7) @(negedge clk);
      if (credit_count[PORTS] != 1 || credit_cycle[PORTS][0] != sent + 3) begin
        fail("particle credit not seen exactly 3 edges after its write");
      end
    end
    exact_latency = 1'b0;
    drain("latency");
  endtask

  // All ports keep their queues full towards one macro, whose arbiter must then serve each of
  // them once in every round.
  task automatic run_fairness(input int target);
    int contenders;
    fairness_target = target;
    contenders = target == 0 ? PORTS : PORTS + 1;
    ingress_percent = target == 0 ? 0 : 100;
    issue_percent = 100;
    for (int r = 0; r <= PORTS; r++) begin
      credit_count[r] = 0;
    end
    issue_on = 1'b1;
    repeat (40 * contenders) @(negedge clk);
    issue_on = 1'b0;
    for (int r = 0; r < contenders; r++) begin
      int gaps_checked;
      gaps_checked = 0;
      for (int i = 4; i + 1 < credit_count[r]; i++) begin
        gaps_checked++;
        if (credit_cycle[r][i + 1] - credit_cycle[r][i] != longint'(contenders)) begin
          fail($sformatf("fairness: port %0d grants %0d cycles apart with %0d contenders", r,
                         credit_cycle[r][i + 1] - credit_cycle[r][i], contenders));
          break;
        end
      end
      if (gaps_checked < 20) begin
        fail($sformatf("fairness: port %0d granted only %0d times", r, credit_count[r]));
      end
    end
    drain("fairness");
    fairness_target = -1;
    ingress_percent = 40;
  endtask

  // MAIN
  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
    void'($urandom(seed));

    for (int r = 0; r < PORTS; r++) begin
      rq_valid[r] <= 1'b0;
      rq_write[r] <= 1'b0;
      rq_addr[r] <= '0;
      rq_tag[r] <= '0;
      rq_wdata[r] <= '0;
    end
    pw_valid <= 1'b0;
    pw_index <= '0;
    pw_data <= '0;

    @(negedge clk);
    apply_reset(RESET_MIN_CYCLES);
    fill();

    case (test_name)
      "latency": begin
        run_latency();
      end
      "fairness": begin
        run_fairness(0);
        run_fairness(1);
      end
      "random": begin
        run_random(3000);
        hot_percent = 70;
        issue_percent = 90;
        run_random(2000);
      end
      "reset": begin
        // reset in mid-traffic, then traffic again from the first cycle after it
        hot_percent = 30;
        issue_on = 1'b1;
        repeat (300 + int'($urandom_range(50))) @(negedge clk);
        issue_on = 1'b0;
        apply_reset(RESET_MIN_CYCLES);
        fill();
        run_random(1500);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $display("cycles %0d requests %0d responses %0d write responses %0d second beats %0d longest latency %0d",
             cycle, requests, responses, write_responses, particle_beats, max_latency);
    if (requests == 0 || responses == 0) begin
      fail("no traffic");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
