module upb_lsu_tb;
  import upb_pkg::*;

  localparam int PAIRS = 12;
  localparam int TAGS = 2 ** TAG_W;
  localparam int MAX_ERRORS = 20;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    forever #5 clk = ~clk;
  end

  // DUT
  logic              ld_valid;
  logic              ld_space;
  logic [8:0]        ld_index;
  logic [2:0]        ld_word;
  logic [3:0]        ld_pair;
  logic              st_valid;
  logic [8:0]        st_index;
  logic [2:0]        st_word;
  logic [63:0]       st_data;
  logic              can_issue;
  logic              stores_pending;
  logic              lw_valid;
  logic [3:0]        lw_pair;
  logic [63:0]       lw_data;
  logic              mem_req_valid;
  logic              mem_req_write;
  logic [ADDR_W-1:0] mem_req_addr;
  logic [TAG_W-1:0]  mem_req_tag;
  logic [63:0]       mem_req_wdata;
  logic              mem_req_credit;
  logic              mem_rsp_valid;
  logic [TAG_W-1:0]  mem_rsp_tag;
  logic [63:0]       mem_rsp_data;

  upb_lsu dut (.*);

  // RANDOM NUMBERS
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return next_random() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  function automatic logic [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  // MEMORY CONTENTS
  function automatic logic [63:0] memory_word(logic [ADDR_W-1:0] addr, bit beat);
    longint unsigned mix;
    mix = {50'(addr), 13'd0, beat} + 64'h9E37_79B9_7F4A_7C15;
    mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mix ^ (mix >> 31);
  endfunction

  // TRAFFIC SETTINGS
  bit uncontended;        // fixed four-cycle memory, sparse issue, exact latency checks
  int take_percent;       // chance that the crossbar queue moves its head on
  int latency_min;
  int latency_max;
  int credit_delay_max;
  int load_percent;
  int store_percent;

  // EXPECTED REQUESTS, IN ISSUE ORDER
  typedef struct {
    bit                write;
    logic [ADDR_W-1:0] addr;
    logic [63:0]       data;
    int                issued;
  } request_t;

  request_t expected_requests[$];

  // MEMORY MODEL
  typedef struct {
    int          due;
    logic [3:0]  tag;
    logic [63:0] data;
    bit          write;
  } beat_t;

  request_t xbar_queue[$];
  logic [TAG_W-1:0] xbar_tags[$];
  beat_t beats[$];
  int credit_due[$];
  bit tag_open[TAGS];
  int requests_seen;
  int credits_given;

  // CHECKER STATE
  bit pair_pending[PAIRS];
  logic [63:0] pair_data[PAIRS];
  int pair_due[PAIRS];
  int stores_open;
  bit write_ack_last;
  int cycle;
  int next_issue;
  int reset_left;
  int error_count;
  int loads_checked;
  int loads_timed;
  int requests_timed;
  int stores_checked;

  // COVERAGE
  int credit_limit_cycles;
  int issue_blocked_cycles;
  int paired_issues;
  int most_tags_open;

  task automatic fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $fatal(1, "upb_lsu_tb: too many errors");
    end
  endtask

  function automatic void clear_model();
    expected_requests.delete();
    xbar_queue.delete();
    xbar_tags.delete();
    beats.delete();
    credit_due.delete();
    for (int i = 0; i < TAGS; i++) begin
      tag_open[i] = 1'b0;
    end
    for (int p = 0; p < PAIRS; p++) begin
      pair_pending[p] = 1'b0;
    end
    requests_seen = 0;
    credits_given = 0;
    stores_open = 0;
    write_ack_last = 1'b0;
  endfunction

  function automatic bit traffic_left();
    bit any_pending;
    any_pending = 1'b0;
    for (int p = 0; p < PAIRS; p++) begin
      any_pending |= pair_pending[p];
    end
    return any_pending || stores_open != 0 || expected_requests.size() != 0 || beats.size() != 0
        || xbar_queue.size() != 0;
  endfunction

  // OUTPUT CHECKS
  task automatic check_request();
    request_t expected;
    request_t seen;
    if (!mem_req_valid) begin
      return;
    end
    if (expected_requests.size() == 0) begin
      fail("request with nothing issued");
      return;
    end
    expected = expected_requests.pop_front();
    if (mem_req_write !== expected.write || mem_req_addr !== expected.addr
        || (expected.write && mem_req_wdata !== expected.data)) begin
      fail($sformatf("request write %0b addr %h data %h, expected write %0b addr %h data %h",
                     mem_req_write, mem_req_addr, mem_req_wdata, expected.write, expected.addr,
                     expected.data));
    end
    if (expected.write) begin
      stores_checked++;
    end
    if (uncontended) begin
      requests_timed++;
      if (expected.issued != cycle - 1) begin
        fail($sformatf("request issued in cycle %0d reached the port in cycle %0d", expected.issued, cycle));
      end
    end

    // Credits returned in this cycle cannot have been used yet.
    requests_seen++;
    if (requests_seen - credits_given == XBAR_DEPTH) begin
      credit_limit_cycles++;
    end
    if (requests_seen - credits_given > XBAR_DEPTH) begin
      fail($sformatf("request without credit (%0d sent, %0d credits returned)", requests_seen, credits_given));
    end

    if (tag_open[mem_req_tag]) begin
      fail($sformatf("tag %0d reused while in flight", mem_req_tag));
    end
    tag_open[mem_req_tag] = 1'b1;
    if (!mem_req_write && mem_req_addr[ADDR_W-1]) begin
      if (mem_req_tag[0]) begin
        fail($sformatf("particle read with odd tag %0d", mem_req_tag));
      end else if (tag_open[mem_req_tag | 4'd1]) begin
        fail($sformatf("particle read tag %0d in flight", mem_req_tag | 4'd1));
      end
      tag_open[mem_req_tag | 4'd1] = 1'b1;
    end

    begin
      int open_count;
      open_count = 0;
      for (int i = 0; i < TAGS; i++) begin
        open_count += int'(tag_open[i]);
      end
      if (open_count > most_tags_open) begin
        most_tags_open = open_count;
      end
    end

    seen.write = mem_req_write;
    seen.addr = mem_req_addr;
    seen.data = mem_req_wdata;
    seen.issued = cycle;
    xbar_queue.push_back(seen);
    xbar_tags.push_back(mem_req_tag);
  endtask

  task automatic check_load_write();
    if (!lw_valid) begin
      return;
    end
    if (int'(lw_pair) >= PAIRS || !pair_pending[lw_pair]) begin
      fail($sformatf("load write to pair %0d with no load pending", lw_pair));
      return;
    end
    if (lw_data !== pair_data[lw_pair]) begin
      fail($sformatf("pair %0d written %h, expected %h", lw_pair, lw_data, pair_data[lw_pair]));
    end
    if (pair_due[lw_pair] >= 0) begin
      loads_timed++;
      if (pair_due[lw_pair] != cycle) begin
        fail($sformatf("pair %0d written in cycle %0d, expected %0d", lw_pair, cycle, pair_due[lw_pair]));
      end
    end
    pair_pending[lw_pair] = 1'b0;
    loads_checked++;
  endtask

  // A write response seen at the port in cycle r releases its tag at the end of r + 1.
  task automatic check_stores_pending();
    bit expected;
    expected = (stores_open != 0) || write_ack_last;
    if (stores_pending !== expected) begin
      fail($sformatf("stores_pending %0b, expected %0b (%0d stores open)", stores_pending, expected, stores_open));
    end
  endtask

  // MEMORY MODEL STEP
  task automatic run_memory();
    request_t taken;
    logic [TAG_W-1:0] tag;
    int latency;
    int chosen;
    beat_t beat;

    // Crossbar queue head
    if (xbar_queue.size() != 0 && (uncontended || chance(take_percent))) begin
      taken = xbar_queue.pop_front();
      tag = xbar_tags.pop_front();
      latency = uncontended ? 4 : latency_min + int'(below(latency_max - latency_min + 1));
      credit_due.push_back(cycle + 1 + (uncontended ? 0 : int'(below(credit_delay_max + 1))));
      if (taken.write) begin
        beats.push_back('{cycle + latency, tag, random_word(), 1'b1});
      end else if (taken.addr[ADDR_W-1]) begin
        beats.push_back('{cycle + latency, tag, memory_word(taken.addr, 0), 1'b0});
        beats.push_back('{cycle + latency + 1, tag | 4'd1, memory_word(taken.addr, 1), 1'b0});
      end else begin
        beats.push_back('{cycle + latency, tag, memory_word(taken.addr, 0), 1'b0});
      end
    end

    // Credit return
    mem_req_credit = 1'b0;
    for (int i = 0; i < credit_due.size(); i++) begin
      if (credit_due[i] <= cycle) begin
        credit_due.delete(i);
        mem_req_credit = 1'b1;
        credits_given++;
        break;
      end
    end

    // Response, oldest due first, or any ready beat under random traffic
    chosen = -1;
    for (int i = 0; i < beats.size(); i++) begin
      if (beats[i].due <= cycle) begin
        if (chosen < 0 || (!uncontended && chance(30)) || (uncontended && beats[i].due < beats[chosen].due)) begin
          chosen = i;
        end
      end
    end
    write_ack_last = 1'b0;
    if (chosen >= 0) begin
      beat = beats[chosen];
      beats.delete(chosen);
      mem_rsp_valid = 1'b1;
      mem_rsp_tag = beat.tag;
      mem_rsp_data = beat.data;
      tag_open[beat.tag] = 1'b0;
      if (beat.write) begin
        stores_open--;
        write_ack_last = 1'b1;
      end
    end else begin
      mem_rsp_valid = 1'b0;
      mem_rsp_tag = 4'(next_random());
      mem_rsp_data = random_word();
    end
  endtask

  // SEQUENCER MODEL STEP
  task automatic issue_load();
    bit particle;
    int pair;
    int candidate;
    logic [ADDR_W-1:0] addr;
    particle = chance(45);
    pair = -1;
    for (int tries = 0; tries < 4 && pair < 0; tries++) begin
      candidate = particle ? 2 * int'(below(PAIRS / 2)) : int'(below(PAIRS));
      if (!pair_pending[candidate] && !(particle && pair_pending[candidate + 1])) begin
        pair = candidate;
      end
    end
    if (pair < 0) begin
      return;
    end

    ld_valid = 1'b1;
    ld_space = particle;
    ld_index = 9'(next_random());
    ld_word = particle ? 3'd0 : 3'(below(RECORD_WORDS));
    ld_pair = 4'(pair);
    addr = {ld_space, ld_index, ld_word};
    expected_requests.push_back('{1'b0, addr, 64'd0, cycle});
    pair_pending[pair] = 1'b1;
    pair_data[pair] = memory_word(addr, 0);
    pair_due[pair] = uncontended ? cycle + 6 : -1;
    if (particle) begin
      pair_pending[pair + 1] = 1'b1;
      pair_data[pair + 1] = memory_word(addr, 1);
      pair_due[pair + 1] = uncontended ? cycle + 7 : -1;
    end
  endtask

  task automatic issue_store();
    st_valid = 1'b1;
    st_index = 9'(next_random());
    st_word = 3'(below(RECORD_WORDS));
    st_data = random_word();
    expected_requests.push_back('{1'b1, {1'b0, st_index, st_word}, st_data, cycle});
    stores_open++;
  endtask

  task automatic drive_sequencer();
    ld_valid = 1'b0;
    st_valid = 1'b0;
    ld_space = 1'(next_random());
    ld_index = 9'(next_random());
    ld_word = 3'(next_random());
    ld_pair = 4'(next_random());
    st_index = 9'(next_random());
    st_word = 3'(next_random());
    st_data = random_word();
    if (!rst_n) begin
      return;
    end
    if (!can_issue) begin
      issue_blocked_cycles++;
      return;
    end
    if (uncontended) begin
      if (cycle >= next_issue) begin
        if (chance(30)) begin
          issue_store();
        end else begin
          issue_load();
        end
        next_issue = cycle + 2 + int'(below(4));
      end
    end else begin
      if (chance(load_percent)) begin
        issue_load();
      end
      if (chance(store_percent)) begin
        issue_store();
      end
      if (ld_valid && st_valid) begin
        paired_issues++;
      end
    end
  endtask

  // ONE CYCLE, DRIVEN AND CHECKED AT THE FALLING EDGE
  // rst_n set here is sampled by the edge that ends this cycle, so the outputs seen here
  // show the reset state when the previous cycle was a reset cycle.
  task automatic step();
    logic previous_rst_n;
    @(negedge clk);
    cycle++;
    previous_rst_n = rst_n;
    rst_n = (reset_left == 0);
    if (reset_left > 0) begin
      reset_left--;
    end

    if (!previous_rst_n) begin
      if (mem_req_valid !== 1'b0 || lw_valid !== 1'b0 || stores_pending !== 1'b0 || can_issue !== 1'b1) begin
        fail("outputs not at their reset values");
      end
    end else if (rst_n) begin
      check_request();
      check_load_write();
      check_stores_pending();
    end

    if (rst_n) begin
      run_memory();
    end else begin
      clear_model();
      mem_req_credit = 1'b0;
      mem_rsp_valid = 1'b0;
    end
    drive_sequencer();
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic drain();
    int waited;
    load_percent = 0;
    store_percent = 0;
    next_issue = 1 << 30;
    waited = 0;
    while (traffic_left()) begin
      step();
      waited++;
      if (waited > 2000) begin
        fail("traffic did not drain");
        return;
      end
    end
    run_cycles(4);
  endtask

  task automatic run_uncontended(int cycles);
    uncontended = 1'b1;
    next_issue = cycle + 1;
    run_cycles(cycles);
    drain();
  endtask

  task automatic run_random(int cycles, int take, int lat_min, int lat_max, int credit_max, int loads, int stores);
    uncontended = 1'b0;
    take_percent = take;
    latency_min = lat_min;
    latency_max = lat_max;
    credit_delay_max = credit_max;
    load_percent = loads;
    store_percent = stores;
    run_cycles(cycles);
    drain();
  endtask

  // The first cycle after the reset cycles is a traffic cycle, so the sequencer model issues in
  // the first cycle after reset ends.
  task automatic apply_reset(int cycles);
    reset_left = cycles;
    run_cycles(cycles);
  endtask

  // RUN
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h0123_4567_89AB_CDEF ^ longint'(seed);
    $display("upb_lsu_tb: seed %0d", seed);

    clear_model();
    uncontended = 1'b1;
    next_issue = 0;
    ld_valid = 1'b0;
    st_valid = 1'b0;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_tag = '0;
    mem_rsp_data = '0;
    apply_reset(RESET_MIN_CYCLES);

    run_uncontended(1500);
    run_random(4000, 60, 3, 10, 3, 50, 20);
    run_random(4000, 25, 3, 30, 8, 70, 40);
    run_random(3000, 100, 4, 4, 0, 80, 30);
    run_uncontended(500);

    // Reset in the middle of heavy traffic, then exact latency again from the first cycle.
    uncontended = 1'b0;
    load_percent = 70;
    store_percent = 40;
    run_cycles(300);
    uncontended = 1'b1;
    next_issue = 0;
    apply_reset(RESET_MIN_CYCLES);
    run_cycles(500);
    drain();
    run_random(2000, 40, 3, 20, 5, 60, 30);

    $display("upb_lsu_tb: %0d load writes (%0d timed), %0d stores, %0d requests timed, %0d errors",
             loads_checked, loads_timed, stores_checked, requests_timed, error_count);
    $display("upb_lsu_tb: %0d requests at the credit limit, %0d cycles without can_issue, %0d load and store pairs, %0d tags in flight at most",
             credit_limit_cycles, issue_blocked_cycles, paired_issues, most_tags_open);
    if (loads_checked < 3000 || loads_timed < 300 || stores_checked < 1000 || requests_timed < 300) begin
      fail("too little traffic checked");
    end
    if (credit_limit_cycles == 0 || issue_blocked_cycles == 0 || paired_issues == 0 || most_tags_open < TAGS - 2) begin
      fail("traffic missed the credit limit, a full queue, a paired issue or a full tag table");
    end
    if (error_count != 0) begin
      $fatal(1, "upb_lsu_tb: FAIL");
    end
    $display("upb_lsu_tb: PASS");
    $finish;
  end

endmodule
