module upb_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import upb_pkg::*;
  import upb_model_pkg::*;

  localparam int SLOTS = 512;
  localparam int TAGS = 2 ** TAG_W;
  localparam int WHEEL = 256;               // cycles of future responses and credits
  localparam int NODE_TIMEOUT = 4000;
  localparam int RESPONSE_LATENCY = 4;

  // The last stage of the reset tree is inside the tile, so the earliest dispatch that the tile
  // takes is in the second cycle after core_rst_n rises.
  localparam int RESET_RELEASE = 2;

  // Cycles after dsp_valid of the iterative reads in a node that has not stalled, for the
  // internal and the leaf program: the reciprocal is word 40 of both, the square root word 98 and
  // word 80 (Tile schedule), and they must follow the schedule when it is rebuilt. A result is
  // valid 16 cycles after the read of a reciprocal and 14 after that of a square root, and waits
  // at the load port while a load is written.
  localparam int ITERATIVE_READ [2][2] = '{'{43, 101}, '{43, 83}};    // [leaf][square root]
  localparam int ITERATIVE_RESULT [2] = '{16, 14};

  // Request number, counted from 0 in a node, of store word 0 in the internal program (word 64
  // of the Tile schedule). Its second store comes two requests later, and the loads between
  // them are read only after it.
  localparam int FIRST_STORE_REQUEST = 32;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic dsp_valid;
  logic [NODE_W-1:0] dsp_node;
  logic ret_valid;
  logic [31:0] ret_radius;
  logic ret_ack;
  logic mem_req_valid;
  logic mem_req_write;
  logic [ADDR_W-1:0] mem_req_addr;
  logic [TAG_W-1:0] mem_req_tag;
  logic [63:0] mem_req_wdata;
  logic mem_req_credit;
  logic mem_rsp_valid;
  logic [TAG_W-1:0] mem_rsp_tag;
  logic [63:0] mem_rsp_data;
  logic [31:0] csr_inv_theta;
  logic [31:0] csr_root_size;
  logic scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  upb_tile dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .dsp_valid     (dsp_valid),
    .dsp_node      (dsp_node),
    .ret_valid     (ret_valid),
    .ret_radius    (ret_radius),
    .ret_ack       (ret_ack),
    .mem_req_valid (mem_req_valid),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_credit(mem_req_credit),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_data  (mem_rsp_data),
    .csr_inv_theta (csr_inv_theta),
    .csr_root_size (csr_root_size),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SETTINGS
  string test_name;
  int seed;
  bit memory_delays;
  bit congestion;                           // bursts of busy targets and late credits
  bit random_acks;
  bit special_values;
  bit wide_values;                         // node magnitudes over the whole exponent range
  bit mid_resets;
  bit meet_results;                         // a held load response meets an iterative result
  bit late_jobs;                            // some nodes get late or held responses
  bit edge_jobs;                            // some nodes take rounding_edge() operands

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a run repeats in every simulator.
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int below(input int n);
    return int'(random32() % 32'(n));
  endfunction

  function automatic logic [31:0] float_between(input int low_exponent, input int high_exponent,
                                                input logic negative);
    logic [31:0] bits;
    int exponent;
    bits = random32();
    exponent = low_exponent + below(high_exponent - low_exponent + 1);
    if (exponent < 1)
      exponent = 1;
    if (exponent > 254)
      exponent = 254;
    return {negative, 8'(exponent), bits[22:0]};
  endfunction

  function automatic logic [31:0] special_float();
    logic [31:0] bits;
    logic sign;
    bits = random32();
    sign = bits[31];
    case (below(9))
      0: return {sign, 31'd0};
      1: return {sign, 8'hFF, 23'd0};
      2: return {sign, 8'hFF, 23'd1 + 23'(bits[21:0])};
      3: return {sign, 8'h00, 23'd1 + 23'(bits[21:0])};
      4: return float_between(1, 6, sign);
      5: return float_between(248, 254, sign);
      6: return FP_NAN;
      7: return {sign, 8'h01, 23'd0};
      default: return bits;
    endcase
  endfunction

  // Operands whose fractions end in a long run of zeros or ones, so that sums carry through the
  // whole mantissa and products are exact. A significand of 1.5 makes every product with a
  // full-width operand a tie or one bit short of it.
  function automatic logic [31:0] rounding_edge(input logic [31:0] value);
    logic [22:0] run;
    if (value[30:23] == 8'd0 || value[30:23] == 8'hFF)
      return value;
    run = 23'((64'd1 << (12 + below(12))) - 1);
    case (below(4))
      0: return {value[31:23], value[22:0] & ~run};
      1: return {value[31:23], value[22:0] | (run >> below(4))};
      2: return {value[31:23], 23'h40_0000};
      default: return value;
    endcase
  endfunction

  // JOBS
  typedef struct {
    node_t node;
    child_t [7:0] children;
    logic [31:0] inv_theta;
    logic [31:0] root_size;
    node_result_t expected;
    int gap;                                // idle cycles between the last ret_ack and dsp_valid
    int ack_delay;                          // cycles from seeing ret_valid to ret_ack, less one
    int reset_after;                        // cycles from dsp_valid to core_rst_n, or -1
    int reset_length;
    bit bound;                              // eight-child node or full leaf
    int hold_read;                          // iterative read after dsp_valid, or -1
    int hold_write;                         // cycle after dsp_valid of the held load's first write
    bit late;                               // most responses 30 to 59 cycles late
    bit hold_stores;                        // responses held around the first two stores
  } job_t;

  job_t jobs[$];

  typedef struct {
    logic leaf;
    logic square_root;
    int offset;                             // held load's first write, from the result's first cycle
  } meeting_t;

  function automatic job_t make_job(input int count, input logic leaf, input bit special);
    job_t job;
    int center_exponent;
    int size_exponent;
    int first;

    job.node.leaf = leaf;
    job.node.count = 4'(count);
    job.node.level = special ? 8'(below(256)) : 8'(below(20));
    job.bound = count == 8;

    // placement in the stores
    if (leaf) begin
      first = 8 * below(SLOTS / 8);
    end else begin
      first = below(SLOTS - count + 1);
    end
    job.node.first = 9'(first);
    do
      job.node.slot = 9'(below(SLOTS));
    while (!leaf && int'(job.node.slot) >= first && int'(job.node.slot) < first + count);

    // geometry and children
    center_exponent = wide_values ? 12 + below(228) : 120 + below(20);
    size_exponent = center_exponent - 2 - below(6);
    job.node.center_x = float_between(center_exponent - 3, center_exponent, random32() % 2 == 1);
    job.node.center_y = float_between(center_exponent - 3, center_exponent, random32() % 2 == 1);
    job.node.center_z = float_between(center_exponent - 3, center_exponent, random32() % 2 == 1);
    job.root_size = float_between(127, 140, 1'b0);
    job.inv_theta = float_between(126, 128, 1'b0);
    for (int c = 0; c < 8; c++) begin
      job.children[c].mass = wide_values ? float_between(1 + below(100), 120 + below(130), 1'b0)
                                         : float_between(115, 139, 1'b0);
      job.children[c].x = fp_add(job.node.center_x,
                                 float_between(size_exponent - 8, size_exponent, random32() % 2 == 1));
      job.children[c].y = fp_add(job.node.center_y,
                                 float_between(size_exponent - 8, size_exponent, random32() % 2 == 1));
      job.children[c].z = fp_add(job.node.center_z,
                                 float_between(size_exponent - 8, size_exponent, random32() % 2 == 1));
      for (int k = 0; k < 6; k++)
        job.children[c].q[k] = leaf ? 32'd0 :
            float_between(2 * size_exponent - 127 + 10, 2 * size_exponent - 127 + 20,
                          random32() % 2 == 1);
    end

    // special values in a few fields
    if (special) begin
      int fields;
      fields = 1 + below(3);
      for (int i = 0; i < fields; i++) begin
        int c;
        int k;
        c = below(count);
        k = below(6);
        case (below(leaf ? 4 : 5))
          0: job.children[c].mass = special_float();
          1: job.children[c].x = special_float();
          2: job.children[c].y = special_float();
          3: job.children[c].z = special_float();
          default: job.children[c].q[k] = special_float();
        endcase
      end
      case (below(6))
        0: job.root_size = special_float();
        1: job.inv_theta = special_float();
        2: job.node.center_x = special_float();
        default: ;
      endcase
    end

    job.gap = 0;
    job.ack_delay = 0;
    job.reset_after = -1;
    job.reset_length = RESET_MIN_CYCLES;
    job.hold_read = -1;
    job.hold_write = -1;
    job.late = 1'b0;
    job.hold_stores = 1'b0;
    return job;
  endfunction

  function automatic void edge_operands(inout job_t job);
    for (int c = 0; c < 8; c++) begin
      job.children[c].mass = rounding_edge(job.children[c].mass);
      job.children[c].x = rounding_edge(job.children[c].x);
      job.children[c].y = rounding_edge(job.children[c].y);
      job.children[c].z = rounding_edge(job.children[c].z);
      if (!job.node.leaf)
        for (int k = 0; k < 6; k++)
          job.children[c].q[k] = rounding_edge(job.children[c].q[k]);
    end
  endfunction

  // MEMORIES
  logic [4:0][63:0] node_store [SLOTS];
  logic [1:0][63:0] particle_buffer [SLOTS];

  task automatic fill_memories();
    for (int s = 0; s < SLOTS; s++) begin
      for (int w = 0; w < 5; w++)
        node_store[s][w] = {random32(), random32()};
      particle_buffer[s][0] = {random32(), random32()};
      particle_buffer[s][1] = {random32(), random32()};
    end
  endtask

  task automatic load_children(input job_t job);
    for (int c = 0; c < int'(job.node.count); c++) begin
      if (job.node.leaf) begin
        particle_buffer[int'(job.node.first) + c][0] = particle_beat(job.children[c], 1'b0);
        particle_buffer[int'(job.node.first) + c][1] = particle_beat(job.children[c], 1'b1);
      end else begin
        node_store[int'(job.node.first) + c] = record_from_child(job.children[c]);
      end
    end
  endtask

  // CHECKS
  int errors;
  int now;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", now, message);
  endfunction

  // CROSSBAR AND MEMORY STATE
  typedef struct {
    logic write;
    logic [ADDR_W-1:0] addr;
    logic [TAG_W-1:0] tag;
    logic [63:0] wdata;
    int arrival;
    int number;                             // in the node, from 0
  } request_t;

  request_t requests[$];
  request_t held_requests[$];
  int node_requests;
  bit stores_met;
  int held_store_nodes;
  logic wheel_valid [WHEEL];
  logic [TAG_W-1:0] wheel_tag [WHEEL];
  logic [63:0] wheel_data [WHEEL];
  logic wheel_write [WHEEL];
  logic wheel_credit [WHEEL];
  logic tag_busy [TAGS];
  int credits;
  int tags_outstanding;
  int most_tags;
  int most_tags_at_store;
  int next_take;
  int writes_outstanding;
  int last_write_response;
  int responses;
  int prompt_responses;
  int busy_until;
  int busy_cycles;
  int credit_starved;
  bit held;
  int held_loads;

  // NODE IN FLIGHT AND PACKER STATE
  bit in_flight;
  job_t current;
  int dispatch_cycle;
  int written [5];
  bit retire_seen;
  logic [31:0] retire_radius;
  int ack_cycle;
  bit wait_low;
  int low_deadline;
  int idle_since;
  int next_job;
  int completed;
  int resets;
  int bound_cycles [2];                     // eight-child nodes, full leaves
  int reset_left;
  int reset_cycles;
  int release_cycle;
  bit first_after_reset;

  task automatic clear_memory_model();
    requests.delete();
    held_requests.delete();
    for (int i = 0; i < WHEEL; i++) begin
      wheel_valid[i] = 1'b0;
      wheel_credit[i] = 1'b0;
    end
    for (int t = 0; t < TAGS; t++)
      tag_busy[t] = 1'b0;
    tags_outstanding = 0;
    credits = XBAR_DEPTH;
    next_take = 0;
    busy_until = 0;
    writes_outstanding = 0;
    last_write_response = -10;
  endtask

  // REQUEST CHECKS
  task automatic accept_request();
    request_t request;
    logic space;
    int index;
    int word;

    request.write = mem_req_write;
    request.addr = mem_req_addr;
    request.tag = mem_req_tag;
    request.wdata = mem_req_wdata;
    request.arrival = now;
    request.number = node_requests++;
    space = mem_addr_space(mem_req_addr);
    index = int'(mem_addr_index(mem_req_addr));
    word = int'(mem_addr_word(mem_req_addr));

    if ($isunknown({mem_req_write, mem_req_addr, mem_req_tag}))
      fail("unknown request fields");
    if (!in_flight)
      fail($sformatf("request %h while no node is in flight", mem_req_addr));
    if (credits <= 0)
      fail("request without a credit");
    credits--;

    // tags
    if (tag_busy[mem_req_tag])
      fail($sformatf("tag %0d reused while outstanding", mem_req_tag));
    tag_busy[mem_req_tag] = 1'b1;
    tags_outstanding++;
    if (mem_req_write && tags_outstanding > most_tags_at_store)
      most_tags_at_store = tags_outstanding;
    if (current.hold_stores && request.number == FIRST_STORE_REQUEST + 2 &&
        !(mem_req_write && tags_outstanding > 5))
      fail($sformatf("request %0d of slot %0d is not a store behind five outstanding tags",
                     request.number, current.node.slot));
    if (!mem_req_write && space) begin
      if (mem_req_tag[0])
        fail($sformatf("particle read with odd tag %0d", mem_req_tag));
      else if (tag_busy[mem_req_tag + 1'b1])
        fail($sformatf("particle read tag %0d while tag %0d outstanding", mem_req_tag,
                       mem_req_tag + 1'b1));
      tag_busy[mem_req_tag + 1'b1] = 1'b1;
      tags_outstanding++;
    end
    if (tags_outstanding > most_tags)
      most_tags = tags_outstanding;

    // addresses
    if (mem_req_write) begin
      writes_outstanding++;
      if (space || index != int'(current.node.slot) || word > 4) begin
        fail($sformatf("write to %h outside slot %0d", mem_req_addr, current.node.slot));
      end else begin
        written[word]++;
        if (written[word] > 1)
          fail($sformatf("word %0d of slot %0d written twice", word, current.node.slot));
        if (mem_req_wdata !== current.expected.words[word])
          fail($sformatf("slot %0d word %0d: tile %h, model %h", current.node.slot, word,
                         mem_req_wdata, current.expected.words[word]));
      end
    end else if (in_flight) begin
      if (space != current.node.leaf)
        fail($sformatf("read %h in the wrong space", mem_req_addr));
      else if (index < int'(current.node.first) ||
               index >= int'(current.node.first) + int'(current.node.count))
        fail($sformatf("read %h outside children %0d to %0d", mem_req_addr, current.node.first,
                       int'(current.node.first) + int'(current.node.count) - 1));
      else if (word > (space ? 0 : 4))
        fail($sformatf("read %h of a word that does not exist", mem_req_addr));
    end

    requests.push_back(request);
  endtask

  // CROSSBAR TAKE
  // A node whose responses are held around its stores gets every other one promptly, so that the
  // tags it holds at the second store are exactly the held ones.
  function automatic bit jitter();
    return memory_delays && !(in_flight && current.hold_stores);
  endfunction

  function automatic int free_slot(input int earliest, input int beats);
    int cycle;
    cycle = earliest;
    while (wheel_valid[cycle % WHEEL] || (beats == 2 && wheel_valid[(cycle + 1) % WHEEL]))
      cycle++;
    return cycle;
  endfunction

  task automatic take_request(input int cycle);
    request_t request;
    logic space;
    int index;
    int word;
    int slot;
    int credit_cycle;
    int beats;

    request = requests.pop_front();
    space = mem_addr_space(request.addr);
    index = int'(mem_addr_index(request.addr));
    word = int'(mem_addr_word(request.addr));
    beats = (!request.write && space) ? 2 : 1;

    // credit
    credit_cycle = cycle + 1;
    if (jitter() && below(4) == 0)
      credit_cycle += 1 + below(8);
    // The port puts no bound on a credit's delay, so congestion holds some past the response.
    if (congestion && below(4) == 0)
      credit_cycle += 10 + below(30);
    while (wheel_credit[credit_cycle % WHEEL])
      credit_cycle++;
    wheel_credit[credit_cycle % WHEEL] = 1'b1;

    // response beats
    slot = cycle + RESPONSE_LATENCY - 1;
    if (jitter() && below(3) == 0)
      slot += 1 + below(12);
    if (current.late && below(4) != 0)
      slot += 30 + below(30);
    slot = free_slot(slot, beats);

    // The first load that the tile sends after the iterative read is answered so that its first
    // beat reaches the register file in the planned cycle. Its consumer may stall the tile, but
    // the iterative unit runs on. Every response taken before it has an earlier slot, so the
    // planned slots are free.
    if (!request.write && !held && current.hold_read >= 0 &&
        request.arrival > dispatch_cycle + current.hold_read) begin
      int target;
      target = dispatch_cycle + current.hold_write - 1;   // the tile registers the response
      held = 1'b1;
      if (slot > target)
        fail($sformatf("load %h cannot be held for cycle %0d after dispatch", request.addr,
                       current.hold_write));
      else
        slot = target;
      held_loads++;
    end

    responses++;
    if (slot == request.arrival + RESPONSE_LATENCY)
      prompt_responses++;
    else if (!memory_delays && !meet_results && cycle == request.arrival + 1)
      fail($sformatf("memory model answered %h after %0d cycles", request.addr,
                     slot - request.arrival));

    if (request.write && word <= 4 && !space)
      node_store[index][word] = request.wdata;

    // no grant in the cycle after a particle read
    next_take = cycle + beats;

    if (current.hold_stores && request.number >= FIRST_STORE_REQUEST - 3 &&
        request.number <= FIRST_STORE_REQUEST + 1)
      held_requests.push_back(request);
    else
      respond(request, slot);
  endtask

  task automatic respond(input request_t request, input int slot);
    logic space;
    int index;
    int word;
    int beats;

    space = mem_addr_space(request.addr);
    index = int'(mem_addr_index(request.addr));
    word = int'(mem_addr_word(request.addr));
    beats = (!request.write && space) ? 2 : 1;
    for (int b = 0; b < beats; b++) begin
      wheel_valid[(slot + b) % WHEEL] = 1'b1;
      wheel_tag[(slot + b) % WHEEL] = request.tag + TAG_W'(b);
      wheel_write[(slot + b) % WHEEL] = request.write;
      if (request.write)
        wheel_data[(slot + b) % WHEEL] = {random32(), random32()};
      else if (space)
        wheel_data[(slot + b) % WHEEL] = particle_buffer[index][b];
      else if (word <= 4)
        wheel_data[(slot + b) % WHEEL] = node_store[index][word];
      else
        wheel_data[(slot + b) % WHEEL] = {random32(), random32()};
    end
  endtask

  // The five requests before the second store are answered once it has been sent, so that it
  // finds them all outstanding: three loads and the first store hold the top tags, and the
  // second store takes the next one below them.
  task automatic release_held();
    request_t request;
    if (held_requests.size() == 0 || node_requests <= FIRST_STORE_REQUEST + 2)
      return;
    if (!stores_met) begin
      stores_met = 1'b1;
      held_store_nodes++;
    end
    while (held_requests.size() > 0) begin
      request = held_requests.pop_front();
      respond(request, free_slot(now + 2, (!request.write && mem_addr_space(request.addr)) ? 2 : 1));
    end
  endtask

  // PACKER
  task automatic packer_cycle();
    if (wait_low) begin
      if (!ret_valid)
        wait_low = 1'b0;
      else if (now >= low_deadline)
        fail("ret_valid still high after ret_ack");
      return;
    end

    if (retire_seen) begin
      if (ret_valid !== 1'b1)
        fail("ret_valid fell before ret_ack");
      if (ret_radius !== retire_radius)
        fail("ret_radius changed before ret_ack");
      return;
    end

    if (ret_valid === 1'b1) begin
      if (!in_flight) begin
        fail("ret_valid with no node in flight");
        return;
      end
      retire_seen = 1'b1;
      retire_radius = ret_radius;
      ack_cycle = now + 1 + current.ack_delay;
      for (int w = 0; w < 5; w++)
        if (written[w] != 1)
          fail($sformatf("retire of slot %0d with word %0d written %0d times", current.node.slot,
                         w, written[w]));
      // both the response and ret_valid pass a port register
      if (writes_outstanding != 0 || last_write_response > now - 2)
        fail($sformatf("retire with %0d write responses outstanding", writes_outstanding));
      if (current.hold_read >= 0 && !held)
        fail($sformatf("slot %0d retired before a load was held", current.node.slot));
      if (ret_radius !== current.expected.radius)
        fail($sformatf("slot %0d radius: tile %h, model %h", current.node.slot, ret_radius,
                       current.expected.radius));
      if (current.bound && now - dispatch_cycle > bound_cycles[current.node.leaf])
        bound_cycles[current.node.leaf] = now - dispatch_cycle;
    end else if ($isunknown(ret_valid)) begin
      fail("ret_valid unknown");
    end
  endtask

  // CLOCK
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.851;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // DISPATCHER
  // New parameters are driven two cycles ahead of the node that needs them, because they must
  // be stable whenever the tile is busy.
  task automatic dispatch_step();
    dsp_valid <= 1'b0;
    dsp_node <= NODE_W'({random32(), random32(), random32(), random32()});
    if (in_flight || retire_seen || next_job >= jobs.size() ||
        now + 1 < idle_since + jobs[next_job].gap)
      return;

    if (csr_inv_theta !== jobs[next_job].inv_theta || csr_root_size !== jobs[next_job].root_size) begin
      csr_inv_theta <= jobs[next_job].inv_theta;
      csr_root_size <= jobs[next_job].root_size;
      idle_since = now + 3;
      jobs[next_job].gap = 0;
      return;
    end

    current = jobs[next_job];
    next_job++;
    load_children(current);
    for (int w = 0; w < 5; w++)
      written[w] = 0;
    held = 1'b0;
    node_requests = 0;
    stores_met = 1'b0;
    dsp_node <= node_pack(current.node);
    dsp_valid <= 1'b1;
    dispatch_cycle = now + 1;
    first_after_reset = dispatch_cycle == release_cycle + RESET_RELEASE - 1;
    in_flight = 1'b1;
  endtask

  // MEMORY PORTS
  task automatic memory_step();
    if (mem_req_credit)
      wheel_credit[now % WHEEL] = 1'b0;
    if (mem_rsp_valid) begin
      tag_busy[mem_rsp_tag] = 1'b0;
      tags_outstanding--;
      if (wheel_write[now % WHEEL]) begin
        writes_outstanding--;
        last_write_response = now;
      end
      wheel_valid[now % WHEEL] = 1'b0;
    end

    if (mem_req_valid === 1'b1)
      accept_request();
    else if (mem_req_valid !== 1'b0)
      fail("mem_req_valid unknown");
    release_held();
    if (mem_req_credit)
      credits++;

    // crossbar take for the next cycle
    // Under congestion other requesters hold the target for 10 to 60 cycles at a time, so the
    // tile runs out of credits and its own request queue fills.
    if (requests.size() > XBAR_DEPTH)
      fail("request queue overflow");
    if (congestion && now >= busy_until && below(40) == 0)
      busy_until = now + 10 + below(51);
    if (now < busy_until)
      busy_cycles++;
    if (credits == 0 && requests.size() == XBAR_DEPTH)
      credit_starved++;
    if (requests.size() > 0 && now + 1 >= next_take && now + 1 >= busy_until &&
        !(jitter() && below(3) == 0))
      take_request(now + 1);

    mem_rsp_valid <= wheel_valid[(now + 1) % WHEEL];
    mem_rsp_tag <= wheel_valid[(now + 1) % WHEEL] ? wheel_tag[(now + 1) % WHEEL] :
                                                     TAG_W'(random32());
    mem_rsp_data <= wheel_valid[(now + 1) % WHEEL] ? wheel_data[(now + 1) % WHEEL] :
                                                      {random32(), random32()};
    mem_req_credit <= wheel_credit[(now + 1) % WHEEL];
  endtask

  // RETIRE HANDSHAKE
  task automatic ack_step();
    ret_ack <= 1'b0;
    if (!retire_seen || now + 1 != ack_cycle)
      return;

    ret_ack <= 1'b1;
    retire_seen = 1'b0;
    wait_low = 1'b1;
    low_deadline = now + 5;
    in_flight = 1'b0;
    idle_since = now + 2;
    completed++;
    if (requests.size() != 0)
      fail("requests left in the crossbar after the retire");
    for (int t = 0; t < TAGS; t++)
      if (tag_busy[t])
        fail($sformatf("tag %0d outstanding after the retire", t));
  endtask

  // RESET
  task automatic reset_step();
    reset_cycles++;
    if (reset_cycles > 3 && (mem_req_valid !== 1'b0 || ret_valid !== 1'b0))
      fail("tile output active during core_rst_n");
    clear_memory_model();
    mem_rsp_valid <= 1'b0;
    mem_req_credit <= 1'b0;
    ret_ack <= 1'b0;
    dsp_valid <= 1'b0;
    in_flight = 1'b0;
    retire_seen = 1'b0;
    wait_low = 1'b0;
    reset_left--;
    if (reset_left == 0) begin
      core_rst_n <= 1'b1;
      release_cycle = now + 1;
      idle_since = now + (mid_resets ? RESET_RELEASE : 4);
      dispatch_step();
    end
  endtask

  // ENVIRONMENT
  always @(posedge core_clk) begin
    if (reset_left > 0) begin
      reset_step();
    end else begin
      memory_step();
      packer_cycle();
      ack_step();
      dispatch_step();

      if (in_flight && current.reset_after >= 0 &&
          now + 1 == dispatch_cycle + current.reset_after) begin
        core_rst_n <= 1'b0;
        reset_left = current.reset_length;
        reset_cycles = 0;
        resets++;
      end

      if (in_flight && now - dispatch_cycle > NODE_TIMEOUT) begin
        fail($sformatf("slot %0d not retired after %0d cycles%s", current.node.slot,
                       NODE_TIMEOUT, first_after_reset ?
                       " (dispatched right after core_rst_n)" : ""));
        in_flight = 1'b0;
        idle_since = now;
      end
    end

    scan_in <= 2'(random32());
    now++;
  end

  // TEST PLAN
  task automatic plan_jobs();
    job_t job;
    int jobs_wanted;
    int count;
    logic leaf;
    bit special;

    if (test_name == "workload") begin
      for (int i = 0; i < 32; i++) begin
        job = make_job(8, 1'(i % 2), 1'b0);
        if (i > 0) begin
          job.inv_theta = jobs[0].inv_theta;
          job.root_size = jobs[0].root_size;
        end
        jobs.push_back(job);
      end
    end else if (meet_results) begin
      // Eight-child nodes and full leaves, so that no load is squashed. No load of a leaf is in
      // flight near its reciprocal (entry 19), so leaves meet the loads with their square root,
      // which goes to entry 18 of the same pair. A particle's two beats are written in
      // consecutive cycles.
      meeting_t meetings [$];
      if (test_name == "collide") begin
        meetings.push_back('{1'b0, 1'b0, 0});
        meetings.push_back('{1'b0, 1'b1, 0});
        meetings.push_back('{1'b1, 1'b1, 0});
        meetings.push_back('{1'b1, 1'b1, -1});
      end else begin
        meetings.push_back('{1'b0, 1'b0, -2});
        meetings.push_back('{1'b0, 1'b1, -1});
        meetings.push_back('{1'b0, 1'b1, 1});
        meetings.push_back('{1'b1, 1'b1, -2});
        meetings.push_back('{1'b1, 1'b1, 1});
      end
      for (int i = 0; i < 12; i++) begin
        meeting_t meeting;
        meeting = meetings[i % meetings.size()];
        job = make_job(8, meeting.leaf, 1'b0);
        job.hold_read = ITERATIVE_READ[meeting.leaf][meeting.square_root];
        job.hold_write = job.hold_read + ITERATIVE_RESULT[meeting.square_root] + meeting.offset;
        job.gap = below(4);
        jobs.push_back(job);
      end
    end else begin
      jobs_wanted = 48;
      for (int i = 0; i < jobs_wanted; i++) begin
        if (i < 16) begin
          job = make_job(1 + i % 8, 1'(i / 8), special_values);
        end else begin
          count = 1 + below(8);
          leaf = 1'(below(2));
          special = special_values || below(8) == 0;
          job = make_job(count, leaf, special);
        end
        if (random_acks) begin
          job.ack_delay = below(2) == 0 ? 0 : below(20);
          job.gap = below(2) == 0 ? 0 : below(12);
        end
        if (below(4) != 0 && i > 0) begin
          job.inv_theta = jobs[i - 1].inv_theta;
          job.root_size = jobs[i - 1].root_size;
        end
        if (mid_resets && below(3) == 0) begin
          job.reset_after = below(300);
          job.reset_length = RESET_MIN_CYCLES + below(8);
        end
        if (edge_jobs && below(2) == 0)
          edge_operands(job);
        job.late = late_jobs && below(2) == 0;
        jobs.push_back(job);
      end
    end

    // Late responses: eight-child nodes first with the responses held around their first two
    // stores, and at the end more with most responses late, for the deepest use of the tags.
    if (late_jobs) begin
      for (int i = 0; i < 4; i++) begin
        job = make_job(8, 1'b0, 1'b0);
        job.hold_stores = 1'b1;
        job.inv_theta = jobs[0].inv_theta;
        job.root_size = jobs[0].root_size;
        jobs.push_front(job);
      end
      for (int i = 0; i < 24; i++) begin
        job = make_job(8, 1'b0, 1'b0);
        job.late = 1'b1;
        job.inv_theta = jobs[jobs.size() - 1].inv_theta;
        job.root_size = jobs[jobs.size() - 1].root_size;
        jobs.push_back(job);
      end
    end

    // scale() and the radius with every class of root size and 1/theta
    if (special_values) begin
      logic [31:0] sizes [8];
      sizes = '{32'h7FC0_0000, 32'h7F80_0001, 32'h7F80_0000, 32'hFF80_0000, 32'h0000_0000,
                32'h8000_0000, 32'h0040_0000, 32'h0080_0000};
      for (int i = 0; i < 8; i++) begin
        jobs[i].root_size = sizes[i];
        jobs[i].inv_theta = i < 4 ? jobs[i].inv_theta : sizes[7 - i];
      end
    end

    // after a reset the next node comes as early as the tile takes it
    for (int i = 1; i < jobs.size(); i++)
      if (jobs[i - 1].reset_after >= 0 && below(2) == 0) begin
        jobs[i].gap = 0;
        jobs[i].inv_theta = jobs[i - 1].inv_theta;
        jobs[i].root_size = jobs[i - 1].root_size;
      end

    foreach (jobs[i])
      jobs[i].expected = node_compute(jobs[i].children, int'(jobs[i].node.count),
                                      jobs[i].node.leaf, jobs[i].node.center_x,
                                      jobs[i].node.center_y, jobs[i].node.center_z,
                                      jobs[i].node.level, jobs[i].root_size, jobs[i].inv_theta);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    congestion = test_name == "congested";
    memory_delays = test_name == "delays" || congestion;
    random_acks = test_name != "workload";
    special_values = test_name == "special";
    late_jobs = test_name == "delays";
    edge_jobs = test_name == "random" || test_name == "wide";
    wide_values = test_name == "wide";
    mid_resets = test_name == "reset";
    meet_results = test_name == "collide" || test_name == "adjacent";

    errors = 0;
    now = 0;
    first_after_reset = 1'b0;
    release_cycle = -10;
    in_flight = 1'b0;
    retire_seen = 1'b0;
    wait_low = 1'b0;
    next_job = 0;
    completed = 0;
    resets = 0;
    responses = 0;
    prompt_responses = 0;
    busy_cycles = 0;
    credit_starved = 0;
    held = 1'b0;
    held_loads = 0;
    most_tags = 0;
    most_tags_at_store = 0;
    held_store_nodes = 0;
    bound_cycles = '{0, 0};
    idle_since = 0;
    clear_memory_model();
    fill_memories();
    plan_jobs();

    // first reset
    core_rst_n = 1'b0;
    dsp_valid = 1'b0;
    dsp_node = '0;
    ret_ack = 1'b0;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_tag = '0;
    mem_rsp_data = '0;
    csr_inv_theta = jobs[0].inv_theta;
    csr_root_size = jobs[0].root_size;
    scan_en = 1'b0;
    scan_in = 2'b00;
    reset_left = RESET_MIN_CYCLES;
    reset_cycles = 0;

    // every node retires or is cut by a reset
    wait (next_job == jobs.size() && !in_flight && !wait_low && reset_left == 0);
    repeat (40) begin
      @(posedge core_clk);
      if (mem_req_valid !== 1'b0 || ret_valid !== 1'b0)
        fail("tile not idle after the last retire");
    end

    $display("test %s seed %0d: %0d nodes retired, %0d cut by resets, %0d of %0d responses after %0d cycles",
             test_name, seed, completed, resets, prompt_responses, responses, RESPONSE_LATENCY);
    if (congestion) begin
      $display("crossbar busy in %0d cycles, tile out of credits with its requests waiting in %0d",
               busy_cycles, credit_starved);
      if (credit_starved < 100)
        fail($sformatf("congestion held the tile without credits in only %0d cycles",
                       credit_starved));
    end
    if (late_jobs) begin
      $display("at most %0d tags outstanding, %0d when a store was sent", most_tags,
               most_tags_at_store);
      if (held_store_nodes != 4)
        fail($sformatf("responses held around the stores of %0d nodes, not 4", held_store_nodes));
    end
    if (meet_results)
      $display("%0d loads held to meet an iterative result", held_loads);
    if (test_name == "workload") begin
      $display("eight-child nodes retire within %0d cycles, full leaves within %0d",
               bound_cycles[0], bound_cycles[1]);
      $display("FIGURE node_cycles %0d",
               bound_cycles[0] > bound_cycles[1] ? bound_cycles[0] : bound_cycles[1]);
    end
    if (completed + resets != jobs.size())
      fail($sformatf("%0d of %0d nodes accounted for", completed + resets, jobs.size()));
    finish();
  end

  task automatic finish();
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $error("tile bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // WATCHDOG
  always @(posedge core_clk)
    if (now > 200000) begin
      fail("watchdog");
      finish();
    end

endmodule
