module upb_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import upb_pkg::*;
  import upb_model_pkg::*;

  localparam int MAX_NODES = 4096;
  localparam int SLOTS = 512;
  localparam int QUEUE_DEPTH = 8;
  localparam int CORE_RESET_SETTLE = 7;     // synchronizer, reset tree and unit flops
  localparam int CFG_RESET_SETTLE = 7;
  localparam int TEST_RESET_SETTLE = 4;     // reset tree and unit flops, no synchronizer
  localparam int ERROR_BITS = 6;

  // PLAN STEPS
  localparam int STEP_ROOT = 0;             // allocate the root's slot
  localparam int STEP_RUN = 1;              // allocate a node's children's slots
  localparam int STEP_SEND = 2;             // send a descriptor
  localparam int STEP_WAIT = 3;             // wait for a node's children's headers, then cycles

  // PORTS
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic nd_tvalid;
  logic [127:0] nd_tdata;
  logic [8:0] nd_tuser;
  logic nd_credit;
  logic nd_rel_valid;
  logic [8:0] nd_rel_slot;
  logic [3:0] nd_rel_count;
  logic pt_tvalid;
  logic [127:0] pt_tdata;
  logic pt_tlast;
  logic pt_credit;
  logic rs_tvalid;
  logic [127:0] rs_tdata;
  logic rs_tlast;
  logic rs_tready;
  logic axil_awvalid;
  logic axil_awready;
  logic [7:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [7:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  upb_top dut (.*);

  // RUN STATE
  string test_name;
  string test_list [$];
  int seed;
  int errors;
  longint core_cycle;
  real period_ns;
  real half_ns;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL");
    $error("%s (core cycle %0d)", message, core_cycle);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endtask

  // CLOCKS
  // cfg_clk toggles on every core_clk rising edge, so its rising edge falls on every other one.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.851;
    half_ns = $rtoi(period_ns * 500.0) / 1000.0;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns - half_ns);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(half_ns);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // TREE STORE
  int node_total;
  int node_parent [MAX_NODES];
  int node_first [MAX_NODES];               // index of the first child
  int node_count [MAX_NODES];               // children, or particles in the group
  bit node_leaf [MAX_NODES];
  bit node_root [MAX_NODES];
  logic [7:0] node_level [MAX_NODES];
  logic [31:0] node_center [MAX_NODES][3];
  logic [127:0] node_particle [MAX_NODES][8];
  int node_send_at [MAX_NODES];             // descriptor position among the children
  int node_slot [MAX_NODES];
  bit node_sent [MAX_NODES];
  bit node_done [MAX_NODES];
  bit node_released [MAX_NODES];
  longint node_sent_cycle [MAX_NODES];
  longint node_done_cycle [MAX_NODES];
  node_result_t node_result [MAX_NODES];

  // TREE BUILDER STATE
  int slot_node [SLOTS];
  bit entry_busy [ENTRIES];
  int window;                               // entries in use, from 0
  int window_escapes;
  int plan_step [$];
  int plan_node [$];
  int plan_cycles [$];
  int group_queue [$];
  longint wait_from;
  int release_first [$];
  int release_count [$];
  bit direct_drive;                         // the test drives nd_* and pt_* itself
  bit groups_ahead;
  int send_gap_percent;
  int nd_credits_seen;
  int pt_credits_seen;
  int nd_beats_sent;
  int pt_beats_sent;
  int nodes_sent;
  int nodes_done;
  int results_total;
  int particles_total;

  // CONFIGURATION IN FORCE
  logic [31:0] inv_theta;
  logic [31:0] root_size;

  // RECEIVER STATE
  int ready_percent;
  longint stall_until;
  bit check_results;
  int beat_index;
  int beat_node;
  logic [2:0][127:0] beat_expect;
  bit stall_on_last_child;
  int header_hold;                          // cycles of rs_tready low after each header
  int reset_after_beat;                     // 1 or 2: request a core reset after that beat
  bit reset_request;
  int qualifying_done;
  longint qualifying_cycle [$];

  function automatic logic [31:0] random_coordinate();
    return {1'($urandom), 8'($urandom_range(120, 127)), 23'($urandom)};
  endfunction

  function automatic logic [31:0] random_mass();
    return {1'b0, 8'($urandom_range(126, 127)), 23'($urandom)};
  endfunction

  function automatic logic [31:0] random_scalar();
    return {1'b0, 8'($urandom_range(122, 132)), 23'($urandom)};
  endfunction

  // TREE GENERATION
  function automatic int node_new(input int parent, input int level);
    int n;
    n = node_total;
    if (n >= MAX_NODES)
      $fatal(1, "node store full");
    node_total++;
    node_parent[n] = parent;
    node_first[n] = -1;
    node_count[n] = 0;
    node_leaf[n] = 1'b0;
    node_root[n] = parent < 0;
    node_level[n] = 8'(level);
    for (int k = 0; k < 3; k++)
      node_center[n][k] = random_coordinate();
    node_send_at[n] = 0;
    node_slot[n] = -1;
    node_sent[n] = 1'b0;
    node_done[n] = 1'b0;
    node_released[n] = 1'b0;
    return n;
  endfunction

  function automatic void make_leaf(input int n, input int particles);
    node_leaf[n] = 1'b1;
    node_count[n] = particles;
    for (int k = 0; k < 8; k++)
      node_particle[n][k] = particle_pack(random_coordinate(), random_coordinate(),
                                          random_coordinate(), random_mass());
  endfunction

  // A breadth-first tree with 1 to 8 children a node, or 8 children and full leaves.
  function automatic int tree_new(input int depth, input int budget, input bit full,
                                  input int leaf_percent);
    int root;
    int parent;
    int count;
    int child;
    int expand [$];
    root = node_new(-1, 0);
    if (depth == 0) begin
      make_leaf(root, full ? 8 : $urandom_range(1, 8));
      return root;
    end
    expand.push_back(root);
    while (expand.size() > 0) begin
      parent = expand.pop_front();
      count = full ? 8 : $urandom_range(1, 8);
      if (!full && node_total - root + count > budget)
        count = 1;
      node_first[parent] = node_total;
      node_count[parent] = count;
      for (int c = 0; c < count; c++)
        void'(node_new(parent, int'(node_level[parent]) + 1));
      for (int c = 0; c < count; c++) begin
        child = node_first[parent] + c;
        if (int'(node_level[child]) >= depth || node_total - root >= budget
            || (!full && $urandom_range(0, 99) < leaf_percent))
          make_leaf(child, full ? 8 : $urandom_range(1, 8));
        else
          expand.push_back(child);
      end
    end
    return root;
  endfunction

  // SEND PLAN
  function automatic void plan_push(input int step, input int n, input int cycles = 0);
    plan_step.push_back(step);
    plan_node.push_back(n);
    plan_cycles.push_back(cycles);
  endfunction

  function automatic void plan_send(input int n);
    plan_push(STEP_SEND, n);
    if (node_leaf[n])
      group_queue.push_back(n);
  endfunction

  // Depth first: a node's children's slots are allocated before the node or any child is
  // sent, and its descriptor goes before, between or after its children's subtrees.
  function automatic void plan_tree(input int root, input int before_percent,
                                    input int wait_cycles, input bit root_placed = 1'b0);
    int stack [$];
    int cursor [$];
    int n;
    int k;
    int child;
    if (!root_placed)
      plan_push(STEP_ROOT, root);
    if (node_leaf[root]) begin
      plan_send(root);
      return;
    end
    plan_push(STEP_RUN, root);
    stack.push_back(root);
    cursor.push_back(0);
    while (stack.size() > 0) begin
      n = stack[$];
      k = cursor[$];
      if (k == 0) begin
        if ($urandom_range(0, 99) < before_percent)
          node_send_at[n] = $urandom_range(0, node_count[n] - 1);
        else
          node_send_at[n] = node_count[n];
      end
      if (k == node_send_at[n]) begin
        if (wait_cycles >= 0 && k == node_count[n])
          plan_push(STEP_WAIT, n, wait_cycles);
        plan_send(n);
      end
      if (k == node_count[n]) begin
        void'(stack.pop_back());
        void'(cursor.pop_back());
      end else begin
        cursor[$] = k + 1;
        child = node_first[n] + k;
        if (node_leaf[child]) begin
          plan_send(child);
        end else begin
          plan_push(STEP_RUN, child);
          stack.push_back(child);
          cursor.push_back(0);
        end
      end
    end
  endfunction

  // SLOT ALLOCATION
  // The tree builder holds an entry from the allocation of a slot until nd_rel returns it,
  // which keeps the occupancy rule with margin. Runs are placed first fit in the lowest
  // window entries, in either half, so a small window reuses s + 256 soon after s.
  function automatic bit run_free(input int first, input int count);
    if (first + count > SLOTS)
      return 1'b0;
    for (int k = 0; k < count; k++) begin
      if ((first + k) % ENTRIES >= window || entry_busy[(first + k) % ENTRIES])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit allocate(input int n, input int count);
    int start;
    int first;
    start = window == ENTRIES ? $urandom_range(0, ENTRIES - 1) : 0;
    for (int k = 0; k < ENTRIES; k++) begin
      first = (start + k) % ENTRIES + ($urandom_range(0, 1) ? ENTRIES : 0);
      if (!run_free(first, count))
        first = first ^ ENTRIES;
      if (run_free(first, count)) begin
        for (int c = 0; c < count; c++) begin
          slot_node[first + c] = n + c;
          node_slot[n + c] = first + c;
          entry_busy[(first + c) % ENTRIES] = 1'b1;
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // When the window is too fragmented for a run and nothing is left in flight to free it,
  // the run goes anywhere.
  function automatic bit allocate_any(input int n, input int count);
    int narrow;
    if (allocate(n, count))
      return 1'b1;
    if (nodes_done != nodes_sent || release_first.size() != 0 || beat_index != 0)
      return 1'b0;
    narrow = window;
    window = ENTRIES;
    void'(allocate(n, count));
    window = narrow;
    window_escapes++;
    return 1'b1;
  endfunction

  // A root at a slot of the test's choice, taken at once.
  function automatic void place_root(input int n, input int slot);
    if (slot_node[slot] >= 0 || entry_busy[slot % ENTRIES])
      $fatal(1, "slot %0d is not free", slot);
    slot_node[slot] = n;
    node_slot[n] = slot;
    entry_busy[slot % ENTRIES] = 1'b1;
  endfunction

  function automatic logic [127:0] descriptor_of(input int n);
    descriptor_t descriptor;
    descriptor.center_x = node_center[n][0];
    descriptor.center_y = node_center[n][1];
    descriptor.center_z = node_center[n][2];
    descriptor.first = node_leaf[n] ? 9'($urandom) : 9'(node_slot[node_first[n]]);
    descriptor.count = 4'(node_count[n]);
    descriptor.level = node_level[n];
    descriptor.leaf = node_leaf[n];
    descriptor.root = node_root[n];
    descriptor.parent = node_root[n] ? 9'($urandom) : 9'(node_slot[node_parent[n]]);
    return descriptor_pack(descriptor);
  endfunction

  function automatic bit children_done(input int n);
    for (int c = 0; c < node_count[n]; c++)
      if (!node_done[node_first[n] + c])
        return 1'b0;
    return 1'b1;
  endfunction

  // every child's result is done or has its header in the receiver
  function automatic bit children_started(input int n);
    int child;
    for (int c = 0; c < node_count[n]; c++) begin
      child = node_first[n] + c;
      if (!node_done[child] && !(beat_node == child && beat_index > 0))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void builder_clear();
    for (int s = 0; s < SLOTS; s++)
      slot_node[s] = -1;
    for (int e = 0; e < ENTRIES; e++)
      entry_busy[e] = 1'b0;
    plan_step.delete();
    plan_node.delete();
    plan_cycles.delete();
    group_queue.delete();
    release_first.delete();
    release_count.delete();
    wait_from = -1;
    particle_index = 0;
    nodes_sent = 0;
    nodes_done = 0;
  endfunction

  // DESCRIPTOR SENDER
  // Credits count from the cycle in which core_rst_n rises, the latest that the
  // specification allows.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      nd_credits_seen <= 0;
      pt_credits_seen <= 0;
      nd_beats_sent = 0;
      pt_beats_sent = 0;
      if (!direct_drive) begin
        nd_tvalid <= 1'b0;
        pt_tvalid <= 1'b0;
      end
    end else begin
      nd_credits_seen <= nd_credits_seen + int'(nd_credit);
      pt_credits_seen <= pt_credits_seen + int'(pt_credit);
      if (!direct_drive) begin
        nd_tvalid <= 1'b0;
        send_step();
        pt_tvalid <= 1'b0;
        send_particle();
      end
    end
  end

  task automatic send_step();
    int n;
    bit taken;
    if (plan_step.size() == 0)
      return;
    n = plan_node[0];
    taken = 1'b0;
    case (plan_step[0])
      STEP_ROOT:
        taken = allocate_any(n, 1);
      STEP_RUN:
        taken = allocate_any(node_first[n], node_count[n]);
      STEP_WAIT: begin
        if (wait_from < 0 && children_started(n))
          wait_from = core_cycle;
        if (wait_from >= 0 && core_cycle >= wait_from + plan_cycles[0]) begin
          wait_from = -1;
          taken = 1'b1;
        end
      end
      default:
        if (nd_credits_seen - nd_beats_sent > 0 && $urandom_range(0, 99) >= send_gap_percent)
        begin
          nd_tvalid <= 1'b1;
          nd_tdata <= descriptor_of(n);
          nd_tuser <= 9'(node_slot[n]);
          nd_beats_sent++;
          node_sent[n] = 1'b1;
          node_sent_cycle[n] = core_cycle;
          nodes_sent++;
          taken = 1'b1;
        end
    endcase
    if (taken) begin
      void'(plan_step.pop_front());
      void'(plan_node.pop_front());
      void'(plan_cycles.pop_front());
    end
  endtask

  // PARTICLE SENDER
  int particle_index;

  task automatic send_particle();
    int n;
    if (group_queue.size() == 0 || pt_credits_seen - pt_beats_sent <= 0)
      return;
    if ($urandom_range(0, 99) < send_gap_percent)
      return;
    n = group_queue[0];
    if (!groups_ahead && !node_sent[n])
      return;
    pt_tvalid <= 1'b1;
    pt_tdata <= node_particle[n][particle_index];
    pt_tlast <= particle_index == node_count[n] - 1;
    pt_beats_sent++;
    particles_total++;
    if (particle_index == node_count[n] - 1) begin
      particle_index = 0;
      void'(group_queue.pop_front());
    end else begin
      particle_index++;
    end
  endtask

  // RESULT RECEIVER
  logic held_valid;
  logic [127:0] held_data;
  logic held_last;

  function automatic node_result_t expected_result(input int n);
    child_t [7:0] children;
    children = '0;
    for (int c = 0; c < node_count[n]; c++) begin
      if (node_leaf[n])
        children[c] = particle_child(node_particle[n][c]);
      else
        children[c] = child_from_record(node_result[node_first[n] + c].words);
    end
    return node_compute(children, node_count[n], node_leaf[n], node_center[n][0],
                        node_center[n][1], node_center[n][2], node_level[n], root_size,
                        inv_theta);
  endfunction

  task automatic take_header(input logic [127:0] data);
    int slot;
    int n;
    logic [31:0] header;
    node_result_t result;
    slot = int'(data[8:0]);
    n = slot_node[slot];
    if (n < 0 || !node_sent[n]) begin
      fail($sformatf("result for slot %0d, which holds no node that was sent", slot));
      beat_node = -1;
      return;
    end
    if (node_done[n]) begin
      fail($sformatf("second result for slot %0d", slot));
      beat_node = -1;
      return;
    end
    if (!node_leaf[n] && !children_done(n))
      fail($sformatf("result for slot %0d before all its children's", slot));
    result = expected_result(n);
    header = result_header(9'(slot), node_level[n], node_leaf[n], node_root[n],
                           node_root[n] ? data[27:19] : 9'(node_slot[node_parent[n]]),
                           4'(node_count[n]));
    beat_expect = result_beats(header, result);
    node_result[n] = result;
    beat_node = n;
    if (data !== beat_expect[0])
      fail($sformatf("slot %0d beat 0: got %h expected %h", slot, data, beat_expect[0]));
    if (header_hold > 0)
      stall_until = core_cycle + header_hold;
    if (stall_on_last_child && !node_root[n] && !node_leaf[node_parent[n]]) begin
      if (children_pending(node_parent[n]) == 1) begin
        stall_until = core_cycle + 2000;
        stall_on_last_child = 1'b0;
        $display("stall of 2000 cycles after the header of slot %0d, a last child", slot);
      end
    end
  endtask

  function automatic int children_pending(input int n);
    int pending;
    pending = 0;
    for (int c = 0; c < node_count[n]; c++)
      if (!node_done[node_first[n] + c])
        pending++;
    return pending;
  endfunction

  task automatic result_done(input int n);
    node_done[n] = 1'b1;
    node_done_cycle[n] = core_cycle;
    nodes_done++;
    if (node_count[n] == 8) begin
      qualifying_done++;
      qualifying_cycle.push_back(core_cycle);
    end
    if (!node_leaf[n]) begin
      release_first.push_back(node_slot[node_first[n]]);
      release_count.push_back(node_count[n]);
    end
    if (node_root[n]) begin
      release_first.push_back(node_slot[n]);
      release_count.push_back(1);
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_index = 0;
      beat_node = -1;
      held_valid <= 1'b0;
      rs_tready <= 1'b0;
    end else begin
      // hold rule
      if (held_valid && (!rs_tvalid || rs_tdata !== held_data || rs_tlast !== held_last))
        fail("rs_tvalid, rs_tdata or rs_tlast changed before rs_tready");
      held_valid <= rs_tvalid && !rs_tready;
      held_data <= rs_tdata;
      held_last <= rs_tlast;

      if (rs_tvalid && rs_tready) begin
        results_total += int'(rs_tlast);
        if (rs_tlast !== (beat_index == 2))
          fail($sformatf("rs_tlast %0b on beat %0d", rs_tlast, beat_index));
        if (check_results) begin
          if (beat_index == 0)
            take_header(rs_tdata);
          else if (beat_node >= 0 && rs_tdata !== beat_expect[beat_index])
            fail($sformatf("slot %0d beat %0d: got %h expected %h", node_slot[beat_node],
                           beat_index, rs_tdata, beat_expect[beat_index]));
          if (beat_index == 2 && beat_node >= 0)
            result_done(beat_node);
        end
        if (reset_after_beat == beat_index + 1 && beat_index < 2) begin
          reset_request = 1'b1;
          reset_after_beat = 0;
        end
        beat_index = rs_tlast ? 0 : beat_index + 1;
      end

      rs_tready <= !reset_request && core_cycle >= stall_until
                   && $urandom_range(0, 99) < ready_percent;
    end
  end

  // SLOT RELEASES
  always @(posedge core_clk) begin
    if (core_rst_n && nd_rel_valid && check_results)
      take_release(int'(nd_rel_slot), int'(nd_rel_count));
  end

  task automatic take_release(input int first, input int count);
    int match;
    int n;
    match = -1;
    foreach (release_first[k])
      if (match < 0 && release_first[k] == first && release_count[k] == count)
        match = k;
    if (match < 0) begin
      fail($sformatf("unexpected release of %0d slots from %0d", count, first));
      return;
    end
    release_first.delete(match);
    release_count.delete(match);
    for (int s = first; s < first + count; s++) begin
      n = slot_node[s];
      if (n < 0 || !node_done[n] || !(node_root[n] || node_done[node_parent[n]])) begin
        fail($sformatf("slot %0d released before its results", s));
        continue;
      end
      node_released[n] = 1'b1;
      slot_node[s] = -1;
      entry_busy[s % ENTRIES] = 1'b0;
    end
  endtask

  // RESET MONITOR
  int core_reset_cycles;
  int core_run_cycles;
  int first_nd_credit;
  int first_pt_credit;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
      core_run_cycles <= 0;
      first_nd_credit <= -1;
      first_pt_credit <= -1;
      if (core_reset_cycles >= CORE_RESET_SETTLE
          && (nd_credit || pt_credit || nd_rel_valid || rs_tvalid))
        fail("core port active during core reset");
    end else begin
      core_reset_cycles <= 0;
      core_run_cycles <= core_run_cycles + 1;
      if (nd_credit && first_nd_credit < 0)
        first_nd_credit <= core_run_cycles;
      if (pt_credit && first_pt_credit < 0)
        first_pt_credit <= core_run_cycles;
      // The eight-cycle rule is for functional mode. Test mode takes the synchronizer's
      // stages out of the reset path, so everything after the release moves that much earlier.
      if ((nd_credit || pt_credit) && core_run_cycles < (test_mode ? 8 - SYNC_STAGES : 8))
        fail($sformatf("credit %0d cycles after core_rst_n rose", core_run_cycles));
      // eight initial credits in eight consecutive cycles
      if (first_nd_credit >= 0 && core_run_cycles < first_nd_credit + 8 && !nd_credit)
        fail("initial nd credits not in consecutive cycles");
      if (first_pt_credit >= 0 && core_run_cycles < first_pt_credit + 8 && !pt_credit)
        fail("initial pt credits not in consecutive cycles");
      if (nd_credits_seen > nd_beats_sent + QUEUE_DEPTH
          || pt_credits_seen > pt_beats_sent + QUEUE_DEPTH)
        fail("more credits than queue entries");
    end
  end

  int cfg_reset_cycles;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_cycles <= cfg_reset_cycles + 1;
      if (cfg_reset_cycles >= CFG_RESET_SETTLE
          && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
        fail("AXI4-Lite port active during cfg reset");
    end else begin
      cfg_reset_cycles <= 0;
    end
  end

  // REGISTER ACCESS
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobes = 4'hF,
                           input logic [1:0] response = 2'b00);
    bit address_taken;
    bit data_taken;
    bit address_now;
    bit data_now;
    bit response_now;
    int cycles;
    drive_point();
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobes;
    address_taken = 1'b0;
    data_taken = 1'b0;
    cycles = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge cfg_clk);
      address_now = axil_awvalid && axil_awready;
      data_now = axil_wvalid && axil_wready;
      drive_point();
      if (!cfg_rst_n) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        return;
      end
      if (address_now) begin
        address_taken = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (data_now) begin
        data_taken = 1'b1;
        axil_wvalid = 1'b0;
      end
      if (++cycles > 2000) begin
        fail($sformatf("write to %h not taken", address));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        return;
      end
    end
    axil_bready = 1'b1;
    do begin
      @(posedge cfg_clk);
      response_now = axil_bvalid && axil_bready;
      if (response_now && axil_bresp !== response)
        fail($sformatf("write to %h: bresp %0d expected %0d", address, axil_bresp, response));
      drive_point();
      if (!cfg_rst_n) begin
        axil_bready = 1'b0;
        return;
      end
      if (++cycles > 2000) begin
        fail($sformatf("no response to the write to %h", address));
        break;
      end
    end while (!response_now);
    axil_bready = 1'b0;
  endtask

  // Coroutines drive at the falling edge of core_clk, half a cycle away from every edge that
  // samples, so that the simulator cannot order a drive ahead of the flops of the same edge.
  task automatic drive_point();
    @(negedge core_clk);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data,
                          input logic [1:0] response = 2'b00);
    int cycles;
    bit taken;
    drive_point();
    axil_arvalid = 1'b1;
    axil_araddr = address;
    cycles = 0;
    data = 'x;
    do begin
      @(posedge cfg_clk);
      taken = axil_arvalid && axil_arready;
      drive_point();
      if (!cfg_rst_n) begin
        axil_arvalid = 1'b0;
        return;
      end
      if (++cycles > 2000) begin
        fail($sformatf("read of %h not taken", address));
        axil_arvalid = 1'b0;
        return;
      end
    end while (!taken);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    do begin
      @(posedge cfg_clk);
      taken = axil_rvalid && axil_rready;
      if (taken) begin
        data = axil_rdata;
        if (axil_rresp !== response)
          fail($sformatf("read of %h: rresp %0d expected %0d", address, axil_rresp, response));
      end
      drive_point();
      if (!cfg_rst_n) begin
        axil_rready = 1'b0;
        return;
      end
      if (++cycles > 2000) begin
        fail($sformatf("no data for the read of %h", address));
        break;
      end
    end while (!taken);
    axil_rready = 1'b0;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected,
                     mask));
  endtask

  // RESETS
  task automatic core_reset_begin();
    drive_point();
    core_rst_n = 1'b0;
    builder_clear();
    stall_until = 0;
    reset_request = 1'b0;
  endtask

  // Both resets last exactly the specification's minimum unless told otherwise.
  task automatic core_reset(input int cycles = RESET_MIN_CYCLES);
    core_reset_begin();
    repeat (cycles) @(posedge core_clk);
    drive_point();
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input int cycles = RESET_MIN_CYCLES / 2);
    @(posedge cfg_clk);
    drive_point();
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    drive_point();
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_reset();
    @(posedge cfg_clk);
    drive_point();
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    builder_clear();
    stall_until = 0;
    reset_request = 1'b0;
    repeat (RESET_MIN_CYCLES / 2) @(posedge cfg_clk);
    drive_point();
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    inv_theta = FP_ONE;
    root_size = FP_ONE;
  endtask

  // WAITS
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg_phase(input bit high);
    do @(posedge core_clk); while (cfg_clk !== high);
  endtask

  function automatic bit traffic_done();
    return plan_step.size() == 0 && group_queue.size() == 0 && nodes_done == nodes_sent
           && release_first.size() == 0 && beat_index == 0;
  endfunction

  task automatic stuck_report(input string what);
    fail($sformatf("%s: %0d of %0d results, %0d steps left (next %0d), %0d groups left, credits nd %0d pt %0d, %0d releases",
                   what, nodes_done, nodes_sent, plan_step.size(),
                   plan_step.size() > 0 ? plan_step[0] : -1, group_queue.size(),
                   nd_credits_seen - nd_beats_sent, pt_credits_seen - pt_beats_sent,
                   release_first.size()));
    for (int e = 0; e < window; e++)
      if (entry_busy[e])
        $display("entry %0d busy: slot %0d node %0d, slot %0d node %0d", e, e, slot_node[e],
                 e + ENTRIES, slot_node[e + ENTRIES]);
    if (plan_step.size() > 0)
      $display("next node %0d count %0d", plan_node[0], node_count[plan_node[0]]);
  endtask

  task automatic drain(input int limit = 60000);
    int cycles;
    cycles = 0;
    while (!traffic_done()) begin
      @(posedge core_clk);
      if (++cycles > limit) begin
        stuck_report("traffic did not drain");
        return;
      end
    end
    for (int n = 0; n < node_total; n++)
      if (node_sent[n] && !node_released[n])
        fail($sformatf("node %0d (slot %0d) never released", n, node_slot[n]));
  endtask

  task automatic wait_results(input int count);
    for (int cycles = 0; nodes_done < count; cycles++) begin
      if (cycles > 50000) begin
        stuck_report($sformatf("fewer than %0d results", count));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic check_idle();
    logic [31:0] data;
    core_wait(20);
    if (nd_credits_seen - nd_beats_sent != QUEUE_DEPTH
        || pt_credits_seen - pt_beats_sent != QUEUE_DEPTH)
      fail($sformatf("credits at idle: nd %0d pt %0d", nd_credits_seen - nd_beats_sent,
                     pt_credits_seen - pt_beats_sent));
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b1 || data[15:8] !== 8'd0)
      fail($sformatf("STATUS %h at idle", data));
  endtask

  task automatic start_tree(input int depth, input int budget, input bit full,
                            input int before_percent = 30, input int wait_cycles = -1);
    int root;
    root = tree_new(depth, budget, full, full ? 0 : 35);
    plan_tree(root, before_percent, wait_cycles);
  endtask

  // random trees until the session holds at least the given number of nodes
  task automatic start_trees(input int nodes, input int depth, input int before_percent);
    while (node_total < nodes)
      start_tree(depth, nodes, 1'b0, before_percent);
  endtask

  task automatic new_session();
    node_total = 0;
    builder_clear();
    qualifying_done = 0;
    window_escapes = 0;
    qualifying_cycle.delete();
  endtask

  task automatic enable_engine(input logic [31:0] theta, input logic [31:0] size);
    reg_write(REG_INV_THETA, theta);
    reg_write(REG_ROOT_SIZE, size);
    reg_write(REG_CTRL, 32'd1);
    inv_theta = theta;
    root_size = size;
    core_wait(8);
  endtask

  // TESTS
  task automatic test_random();
    new_session();
    enable_engine(random_scalar(), random_scalar());
    for (int tree = 0; tree < 6; tree++) begin
      window = (tree % 2 == 0) ? $urandom_range(48, 96) : ENTRIES;
      groups_ahead = tree % 3 == 1;
      send_gap_percent = $urandom_range(0, 40);
      ready_percent = $urandom_range(50, 100);
      if (tree == 5)
        start_tree(0, 1, 1'b0);
      else
        start_trees(node_total + 70, 3, 40);
      if (tree % 2 == 1)
        drain();
    end
    drain();
    check_idle();
    reg_expect(REG_RESULTS, 32'(nodes_done));
    reg_expect(REG_PARTICLES, 32'(particles_total));
    reg_expect(REG_ERRORS, 32'h20);
  endtask

  // Counterexamples of the protocol models as directed cases.
  task automatic test_protocol();
    new_session();
    enable_engine(FP_ONE, random_scalar());
    ready_percent = 100;
    send_gap_percent = 0;

    // A parent descriptor timed against the credit of its last child: the receiver holds
    // every result for 10 cycles after its header, and the parent is sent 0 to 19 cycles
    // after the last child's header.
    window = 24;
    header_hold = 10;
    for (int delay = 0; delay < 20; delay++)
      start_tree(1, 12, 1'b0, 0, delay);
    drain();
    header_hold = 0;

    // children before parents with s + 256 reused at once
    window = 20;
    for (int tree = 0; tree < 6; tree++)
      start_tree(2, 20, 1'b0, 20);
    drain();

    // a window just wide enough for a full tree of depth two
    window = 1 + 8 + 8 + 1;
    for (int tree = 0; tree < 4; tree++)
      start_tree(2, 30, 1'b1, 50);
    drain();

    // Every child's result before its parent's descriptor, with the parent in each row of 16
    // scoreboard entries and in both halves of the slots. Once the children are out the engine
    // holds nothing but their entries and the parent's count, and is still not idle.
    window = ENTRIES;
    begin
      int roots [16];
      logic [31:0] status;
      for (int row = 0; row < 16; row++) begin
        roots[row] = tree_new(1, 9, 1'b0, 0);
        place_root(roots[row], 16 * row + $urandom_range(0, 15) + (row % 2) * ENTRIES);
        plan_tree(roots[row], 0, 300, 1'b1);
      end
      for (int row = 0; row < 16; row++) begin
        for (int k = 0; !children_done(roots[row]); k++) begin
          if (k > 20000) begin
            stuck_report($sformatf("children of slot %0d not done", node_slot[roots[row]]));
            break;
          end
          @(posedge core_clk);
        end
        core_wait(150);
        reg_read(REG_STATUS, status);
        if (node_sent[roots[row]])
          fail($sformatf("slot %0d sent before STATUS was read", node_slot[roots[row]]));
        else if (status[0] !== 1'b0)
          fail($sformatf("STATUS %h while slot %0d waits for its descriptor", status,
                         node_slot[roots[row]]));
      end
    end
    drain();
    check_idle();
  endtask

  task automatic test_stall();
    new_session();
    enable_engine(random_scalar(), random_scalar());
    window = ENTRIES;
    send_gap_percent = 0;
    ready_percent = 80;
    start_trees(200, 3, 20);
    wait_results(40);
    stall_on_last_child = 1'b1;
    for (int k = 0; stall_until == 0; k++) begin
      if (k > 20000) begin
        fail("no last child to stall on");
        return;
      end
      @(posedge core_clk);
    end
    @(posedge core_clk);
    if (rs_tready)
      fail("rs_tready not held low");
    core_wait(1990);
    if (nd_credit || pt_credit)
      $display("credits still flow after 1990 cycles of stall");
    start_trees(300, 3, 20);
    drain();
    check_idle();

    // tile 0 beside each other tile
    for (int tile = 1; tile < TILES; tile++)
      stall_order(tile);
    reg_write(REG_TILE_MASK, 32'((64'd1 << TILES) - 1));
  endtask

  // Four root leaves behind a stall, with tile 0 and one other tile enabled. The first leaf
  // waits on rs_* and the second in the packer, so both free their tiles before the next is
  // dispatched, and the third is still busy when the fourth is. Whatever state the two round
  // robins start in, the dispatcher then gives the last two different tiles in an order that
  // the packer's round robin follows, so the four results leave in the order sent.
  task automatic stall_order(input int tile);
    int leaves [4];
    new_session();
    reg_write(REG_TILE_MASK, 32'd1 | (32'd1 << tile));
    core_wait(8);
    window = ENTRIES;
    ready_percent = 100;
    send_gap_percent = 0;
    stall_until = core_cycle + 100000;
    for (int k = 0; k < 4; k++) begin
      leaves[k] = tree_new(0, 1, 1'b1, 0);
      plan_tree(leaves[k], 0, -1);
      case (k)
        0: begin
          for (int c = 0; !rs_tvalid; c++) begin
            if (c > 5000) begin
              fail("no result on rs_* for the first leaf");
              break;
            end
            @(posedge core_clk);
          end
        end
        2: core_wait(100);
        default: core_wait(400);
      endcase
    end
    stall_until = 0;
    drain();
    for (int k = 1; k < 4; k++)
      if (node_done_cycle[leaves[k]] <= node_done_cycle[leaves[k - 1]])
        fail($sformatf("with tiles 0 and %0d, leaf %0d of the stall left before leaf %0d", tile,
                       k, k - 1));
    check_idle();
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] ctrl;
    new_session();
    reg_expect(REG_ID, BLOCK_ID);
    reg_expect(REG_CTRL, 32'd0);
    reg_expect(REG_INV_THETA, FP_ONE);
    reg_expect(REG_ROOT_SIZE, FP_ONE);
    reg_expect(REG_TILE_MASK, 32'((64'd1 << TILES) - 1));
    reg_expect(REG_STATUS, 32'd1, 32'h0000_FF03);
    reg_expect(REG_ERRORS, 32'd0);
    reg_expect(REG_IRQ_ENABLE, 32'd0);
    reg_expect(REG_RESULTS, 32'd0);
    reg_expect(REG_PARTICLES, 32'd0);

    // SLVERR: not aligned, not in the map
    reg_read(8'h02, data, 2'b10);
    if (data !== 32'd0)
      fail("read with SLVERR returned data");
    reg_read(8'h28, data, 2'b10);
    reg_read(8'hFC, data, 2'b10);
    reg_write(8'h09, 32'h1234_5678, 4'hF, 2'b10);
    reg_write(8'h40, 32'h1234_5678, 4'hF, 2'b10);
    reg_expect(REG_INV_THETA, FP_ONE);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, BLOCK_ID);

    // byte strobes
    reg_write(REG_ROOT_SIZE, 32'hAABB_CCDD, 4'b0101);
    reg_expect(REG_ROOT_SIZE, 32'h3FBB_00DD);
    reg_write(REG_ROOT_SIZE, FP_ONE);
    reg_write(REG_TILE_MASK, 32'd0, 4'b1101);
    reg_expect(REG_TILE_MASK, 32'((64'd1 << TILES) - 1) & 32'hFFFF_FF00);
    reg_write(REG_TILE_MASK, 32'hFFFF_FFFF);
    reg_expect(REG_TILE_MASK, 32'((64'd1 << TILES) - 1));

    // CTRL and IRQ_ENABLE hold their bits in byte 0, so a write without it changes nothing
    reg_write(REG_CTRL, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(REG_CTRL, 32'd0);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(REG_IRQ_ENABLE, 32'd0);
    core_wait(8);
    reg_expect(REG_STATUS, 32'd1, 32'h3);

    // write and read offered together: the write goes first
    @(posedge cfg_clk);
    fork
      reg_write(REG_IRQ_ENABLE, 32'h0000_0015);
      reg_read(REG_IRQ_ENABLE, ctrl);
    join
    if (ctrl !== 32'h15)
      fail($sformatf("read beside a write returned %h", ctrl));
    reg_write(REG_IRQ_ENABLE, 32'd0);

    // one tile only: never more than one busy
    enable_engine(random_scalar(), FP_ONE);
    reg_write(REG_CTRL, 32'd0);
    core_wait(8);
    reg_write(REG_TILE_MASK, 32'd1 << (TILES - 1));
    reg_write(REG_CTRL, 32'd1);
    core_wait(8);
    window = ENTRIES;
    ready_percent = 100;
    send_gap_percent = 0;
    start_tree(2, 30, 1'b0, 0);
    reg_write(REG_IRQ_ENABLE, 32'd1 << ERR_ROOT_DONE);
    while (!traffic_done()) begin
      reg_read(REG_STATUS, data);
      if (data[15:8] > 8'd1)
        fail($sformatf("%0d tiles busy with one enabled", data[15:8]));
      if (data[1] !== 1'b1)
        fail("STATUS enable bit low while enabled");
    end
    drain();
    check_idle();
    core_wait(20);
    if (irq !== 1'b1)
      fail("irq low after root_done with its enable set");
    reg_expect(REG_RESULTS, 32'(nodes_done));
    reg_expect(REG_PARTICLES, 32'(particles_total));
    reg_write(REG_ERRORS, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(REG_ERRORS, 32'h20);
    reg_write(REG_ERRORS, 32'h1F);
    reg_expect(REG_ERRORS, 32'h20);
    reg_write(REG_ERRORS, 32'h20);
    reg_expect(REG_ERRORS, 32'h00);
    repeat (2) @(posedge cfg_clk);
    if (irq !== 1'b0)
      fail("irq high after the error was cleared");
    reg_write(REG_TILE_MASK, 32'((64'd1 << TILES) - 1));
  endtask

  // Each error twice, raised on the two phases of cfg_clk.
  task automatic test_errors();
    new_session();
    enable_engine(FP_ONE, FP_ONE);
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    ready_percent = 100;
    send_gap_percent = 0;
    for (int phase = 0; phase < 2; phase++) begin
      error_slot_reuse(phase);
      error_count_mismatch(phase);
      error_group_mismatch(phase);
      error_nd_no_credit(phase);
      error_pt_no_credit(phase);
      error_root_done(phase);
    end
  endtask

  task automatic expect_error(input int bit_index, input string name);
    logic [31:0] data;
    core_wait(40);
    reg_read(REG_ERRORS, data);
    if (data[bit_index] !== 1'b1)
      fail($sformatf("%s not set: ERRORS %h", name, data));
    if (irq !== 1'b1)
      fail($sformatf("irq low with %s set", name));
    reg_write(REG_ERRORS, 32'd1 << bit_index);
    reg_read(REG_ERRORS, data);
    if (data[bit_index] !== 1'b0)
      fail($sformatf("%s not cleared: ERRORS %h", name, data));
    reg_write(REG_ERRORS, 32'h3F);
    core_reset();
    core_wait(30);
    reg_expect(REG_ERRORS, 32'd0);
    new_session();
  endtask

  task automatic direct_descriptor(input logic [8:0] slot, input logic [127:0] data,
                                   input bit counted = 1'b1);
    drive_point();
    nd_tvalid = 1'b1;
    nd_tdata = data;
    nd_tuser = slot;
    if (counted)
      nd_beats_sent++;
    drive_point();
    nd_tvalid = 1'b0;
  endtask

  task automatic direct_particle(input int n, input int index, input bit last,
                                 input bit counted = 1'b1);
    drive_point();
    pt_tvalid = 1'b1;
    pt_tdata = node_particle[n][index];
    pt_tlast = last;
    if (counted)
      pt_beats_sent++;
    drive_point();
    pt_tvalid = 1'b0;
  endtask

  task automatic wait_nd_credit();
    while (nd_credits_seen - nd_beats_sent <= 0)
      @(posedge core_clk);
  endtask

  task automatic wait_pt_credit();
    while (pt_credits_seen - pt_beats_sent <= 0)
      @(posedge core_clk);
  endtask

  function automatic logic [127:0] raw_descriptor(input int n, input int first_slot,
                                                  input int count, input int parent_slot);
    descriptor_t descriptor;
    descriptor = descriptor_unpack(descriptor_of(n));
    descriptor.first = 9'(first_slot);
    descriptor.count = 4'(count);
    descriptor.parent = 9'(parent_slot);
    return descriptor_pack(descriptor);
  endfunction

  // an internal node at slot 5 waits for children, then a descriptor for slot 261
  task automatic error_slot_reuse(input int phase);
    int parent;
    int other;
    check_results = 1'b0;
    direct_drive = 1'b1;
    parent = node_new(-1, 0);
    other = node_new(-1, 0);
    node_count[parent] = 2;
    node_count[other] = 2;
    wait_nd_credit();
    direct_descriptor(9'd5, raw_descriptor(parent, 20, 2, 0));
    wait_nd_credit();
    wait_cfg_phase(phase);
    direct_descriptor(9'd261, raw_descriptor(other, 30, 2, 0));
    direct_drive = 1'b0;
    expect_error(ERR_SLOT_REUSE, $sformatf("slot_reuse (phase %0d)", phase));
  endtask

  // a parent with a count of 1 and two children that name it
  task automatic error_count_mismatch(input int phase);
    int parent;
    check_results = 1'b0;
    direct_drive = 1'b1;
    parent = node_new(-1, 0);
    node_first[parent] = node_total;
    node_count[parent] = 2;
    for (int c = 0; c < 2; c++)
      make_leaf(node_new(parent, 1), 1);
    wait_cfg_phase(phase);
    for (int c = 0; c < 2; c++) begin
      wait_nd_credit();
      direct_descriptor(9'(40 + c), raw_descriptor(parent + 1 + c, 0, 1, 8));
      wait_pt_credit();
      direct_particle(parent + 1 + c, 0, 1'b1);
    end
    wait_nd_credit();
    direct_descriptor(9'd8, raw_descriptor(parent, 40, 1, 0) | (128'd1 << D_ROOT_BIT));
    direct_drive = 1'b0;
    core_wait(1500);
    expect_error(ERR_COUNT_MISMATCH, $sformatf("count_mismatch (phase %0d)", phase));
  endtask

  // a leaf with a count of 3 and a group of 2
  task automatic error_group_mismatch(input int phase);
    int leaf;
    check_results = 1'b0;
    direct_drive = 1'b1;
    leaf = node_new(-1, 0);
    make_leaf(leaf, 3);
    wait_nd_credit();
    direct_descriptor(9'd70, raw_descriptor(leaf, 0, 3, 0) | (128'd1 << D_ROOT_BIT));
    wait_pt_credit();
    direct_particle(leaf, 0, 1'b0);
    wait_pt_credit();
    wait_cfg_phase(phase);
    direct_particle(leaf, 1, 1'b1);
    direct_drive = 1'b0;
    expect_error(ERR_GROUP_MISMATCH, $sformatf("group_mismatch (phase %0d)", phase));
  endtask

  // A leaf descriptor without its group holds the descriptor queue. Once no credit has come
  // back for 50 cycles the queue is full, and one more beat has no credit.
  task automatic error_nd_no_credit(input int phase);
    int leaf;
    int quiet;
    check_results = 1'b0;
    direct_drive = 1'b1;
    leaf = node_new(-1, 0);
    make_leaf(leaf, 1);
    quiet = 0;
    for (int k = 0; quiet < 50; k++) begin
      if (k > 300) begin
        fail("descriptor queue never filled");
        break;
      end
      if (nd_credits_seen - nd_beats_sent > 0) begin
        direct_descriptor(9'(100 + k), raw_descriptor(leaf, 0, 1, 0) | (128'd1 << D_ROOT_BIT));
        quiet = 0;
      end else begin
        @(posedge core_clk);
        quiet++;
      end
    end
    wait_cfg_phase(phase);
    direct_descriptor(9'd99, raw_descriptor(leaf, 0, 1, 0), 1'b0);
    direct_drive = 1'b0;
    expect_error(ERR_ND_NO_CREDIT, $sformatf("nd_no_credit (phase %0d)", phase));
  endtask

  // With enable at 0, single-particle groups take every block, and the particle queue fills.
  task automatic error_pt_no_credit(input int phase);
    int leaf;
    int quiet;
    check_results = 1'b0;
    reg_write(REG_CTRL, 32'd0);
    core_wait(8);
    direct_drive = 1'b1;
    leaf = node_new(-1, 0);
    make_leaf(leaf, 1);
    quiet = 0;
    for (int k = 0; quiet < 50; k++) begin
      if (k > 1000) begin
        fail("particle queue never filled");
        break;
      end
      if (pt_credits_seen - pt_beats_sent > 0) begin
        direct_particle(leaf, 0, 1'b1);
        quiet = 0;
      end else begin
        @(posedge core_clk);
        quiet++;
      end
    end
    wait_cfg_phase(phase);
    direct_particle(leaf, 0, 1'b1, 1'b0);
    direct_drive = 1'b0;
    expect_error(ERR_PT_NO_CREDIT, $sformatf("pt_no_credit (phase %0d)", phase));
    reg_write(REG_CTRL, 32'd1);
    core_wait(8);
  endtask

  task automatic error_root_done(input int phase);
    check_results = 1'b1;
    window = ENTRIES;
    ready_percent = 100;
    send_gap_percent = 0;
    wait_cfg_phase(phase);
    start_tree(0, 1, 1'b0);
    drain();
    expect_error(ERR_ROOT_DONE, $sformatf("root_done (phase %0d)", phase));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] theta;
    logic [31:0] size;

    new_session();
    theta = random_scalar();
    size = random_scalar();
    enable_engine(theta, size);
    window = ENTRIES;
    ready_percent = 90;
    send_gap_percent = 10;

    // beats during a core reset are ignored
    direct_drive = 1'b1;
    core_reset_begin();
    core_wait(4);
    drive_point();
    nd_tvalid = 1'b1;
    pt_tvalid = 1'b1;
    core_wait(RESET_MIN_CYCLES - 4);
    drive_point();
    nd_tvalid = 1'b0;
    pt_tvalid = 1'b0;
    core_rst_n = 1'b1;
    direct_drive = 1'b0;
    fork
      reg_expect(REG_ERRORS, 32'd0);
      core_wait(30);
    join
    reg_expect(REG_PARTICLES, 32'd0);
    if (nd_credits_seen != QUEUE_DEPTH || pt_credits_seen != QUEUE_DEPTH)
      fail($sformatf("initial credits: nd %0d pt %0d", nd_credits_seen, pt_credits_seen));

    // core reset alone in mid-traffic, then a register access in its first cycle
    new_session();
    start_trees(120, 3, 30);
    core_wait($urandom_range(300, 900));
    if (nodes_sent == nodes_done)
      fail("no node in flight at the core reset");
    core_reset();
    check_results = 1'b1;
    reg_expect(REG_RESULTS, 32'd0);
    reg_expect(REG_CTRL, 32'd1);
    reg_expect(REG_INV_THETA, theta);
    core_wait(20);
    reg_expect(REG_STATUS, 32'h3, 32'h3);
    new_session();
    start_tree(2, 40, 1'b0, 30);
    drain();
    check_idle();

    // core reset after the first, then after the second beat of a result
    for (int beat = 1; beat <= 2; beat++) begin
      new_session();
      ready_percent = 100;
      start_trees(40, 2, 30);
      wait_results(3);
      reset_after_beat = beat;
      while (!reset_request)
        @(posedge core_clk);
      core_reset();
      new_session();
      start_tree(2, 40, 1'b0, 30);
      drain();
      check_idle();
    end

    // cfg reset alone in mid-traffic; the core keeps its configuration
    new_session();
    ready_percent = 90;
    start_trees(120, 3, 30);
    core_wait($urandom_range(200, 600));
    if (nodes_sent == nodes_done)
      fail("no node in flight at the cfg reset");
    cfg_reset();
    reg_expect(REG_INV_THETA, theta);
    reg_expect(REG_ROOT_SIZE, size);
    reg_expect(REG_CTRL, 32'd1);
    drain();
    check_idle();
    core_wait(50);
    new_session();
    start_tree(2, 40, 1'b0, 30);
    drain();
    check_idle();

    // cfg resets in each cycle of a register write's transfer to the core
    for (int offset = 0; offset < 4; offset++) begin
      fork
        reg_write(REG_IRQ_ENABLE, 32'h3F);
        begin
          core_wait(3 + offset);
          cfg_reset();
        end
      join
      reg_expect(REG_INV_THETA, theta);
      reg_expect(REG_CTRL, 32'd1);
    end
    new_session();
    start_tree(2, 30, 1'b0, 30);
    drain();
    check_idle();

    // both resets together in mid-traffic
    new_session();
    start_trees(120, 3, 30);
    core_wait($urandom_range(300, 900));
    if (nodes_sent == nodes_done)
      fail("no node in flight at the resets");
    both_reset();
    reg_expect(REG_CTRL, 32'd0);
    reg_expect(REG_INV_THETA, FP_ONE);
    reg_expect(REG_RESULTS, 32'd0);
    new_session();
    enable_engine(theta, size);
    start_tree(2, 40, 1'b0, 30);
    drain();
    check_idle();

    // overlapping resets: core first, then cfg, releasing in the other order
    new_session();
    start_trees(80, 3, 30);
    core_wait($urandom_range(100, 400));
    fork
      core_reset(RESET_MIN_CYCLES + 6);
      begin
        core_wait(3);
        cfg_reset();
      end
    join
    new_session();
    enable_engine(theta, size);
    start_tree(2, 40, 1'b0, 30);
    drain();
    check_idle();

    // In test mode the reset pin reaches the reset tree without the synchronizer. A result
    // beat is held on rs_* by a stall, and must fall within the tree's stages.
    new_session();
    ready_percent = 100;
    start_trees(60, 3, 30);
    stall_until = core_cycle + 100000;
    for (int k = 0; !(rs_tvalid && !rs_tready); k++) begin
      if (k > 20000) begin
        fail("no result beat to hold in test mode");
        break;
      end
      @(posedge core_clk);
    end
    drive_point();
    test_mode = 1'b1;
    core_reset_begin();
    for (int c = 1; c <= RESET_MIN_CYCLES; c++) begin
      @(posedge core_clk);
      if (c == 1 && rs_tvalid !== 1'b1)
        fail("result beat not held at the reset in test mode");
      if (c >= TEST_RESET_SETTLE && (nd_credit || pt_credit || nd_rel_valid || rs_tvalid))
        fail($sformatf("core port active %0d cycles into a core reset in test mode", c));
    end
    drive_point();
    core_rst_n = 1'b1;
    new_session();
    start_tree(2, 40, 1'b0, 30);
    drain();
    check_idle();
    test_mode = 1'b0;
  endtask

  // SPECIAL VALUES
  function automatic logic [31:0] special_value();
    logic sign;
    sign = 1'($urandom);
    case ($urandom_range(0, 8))
      0: return {sign, 31'd0};
      1: return {sign, 8'hFF, 23'd0};
      2: return {sign, 8'hFF, 23'($urandom) | 23'd1};
      3: return {sign, 8'h00, 23'($urandom) | 23'd1};
      4: return {sign, 8'($urandom_range(1, 6)), 23'($urandom)};
      5: return {sign, 8'($urandom_range(248, 254)), 23'($urandom)};
      6: return FP_NAN;
      7: return {sign, 8'($urandom_range(120, 127)), 23'h7F_FFFF};
      default: return {sign, 8'($urandom_range(1, 254)), 23'($urandom)};
    endcase
  endfunction

  // A random tree in which 40% of the leaves carry one special field.
  task automatic start_special_tree(input int depth, input int budget);
    int root;
    int particle;
    int field;
    root = tree_new(depth, budget, 1'b0, 35);
    for (int n = root; n < node_total; n++) begin
      if (node_leaf[n] && $urandom_range(0, 99) < 40) begin
        particle = $urandom_range(0, node_count[n] - 1);
        field = $urandom_range(0, 3);
        node_particle[n][particle][32 * field +: 32] = special_value();
      end
    end
    plan_tree(root, 30, -1);
  endtask

  // A single leaf with the given masses at coordinates x.
  task automatic start_leaf(input logic [31:0] masses [$], input logic [31:0] x);
    int leaf;
    leaf = tree_new(0, 1, 1'b0, 0);
    node_count[leaf] = masses.size();
    foreach (masses[k])
      node_particle[leaf][k] = particle_pack(x, random_coordinate(), random_coordinate(),
                                             masses[k]);
    plan_tree(leaf, 0, -1);
  endtask

  // Each configuration holds from one idle to the next, so it changes only after a drain.
  task automatic test_special();
    logic [31:0] thetas [5];
    logic [31:0] sizes [5];
    thetas = '{random_scalar(), random_scalar(), 32'h7F80_0000, 32'h0000_0000, random_scalar()};
    sizes = '{32'h7FC0_0000, 32'h7F80_0000, 32'hFF80_0000, 32'h0040_0000, random_scalar()};
    window = ENTRIES;
    ready_percent = 90;
    send_gap_percent = 10;
    for (int config_index = 0; config_index < 5; config_index++) begin
      new_session();
      enable_engine(thetas[config_index], sizes[config_index]);
      for (int tree = 0; tree < 3; tree++)
        start_special_tree(2, 30);
      drain();
      check_idle();
    end

    // a mass sum that rounds up to a power of two, zero total mass, overflowing sums and
    // products, and an infinite first addend
    new_session();
    start_leaf('{32'h3F7F_FFFF, 32'h3300_0000}, random_coordinate());
    start_leaf('{32'h0000_0000, 32'h8000_0000, 32'h0000_0001}, random_coordinate());
    start_leaf('{32'h7F00_0000, 32'h7F00_0000}, 32'h7F00_0000);
    start_leaf('{32'h7F80_0000, FP_ONE, 32'h4000_0000}, random_coordinate());
    drain();
    check_idle();
  endtask

  // Descriptors and particles sent with enable 0 are taken and wait; enable then starts them.
  task automatic test_late_enable();
    logic [31:0] data;
    new_session();
    inv_theta = random_scalar();
    root_size = random_scalar();
    reg_write(REG_INV_THETA, inv_theta);
    reg_write(REG_ROOT_SIZE, root_size);
    window = ENTRIES;
    ready_percent = 100;
    send_gap_percent = 0;
    start_tree(2, 30, 1'b0, 30);
    core_wait(600);
    if (nodes_done != 0)
      fail("results with enable 0");
    reg_read(REG_STATUS, data);
    if (data[1] !== 1'b0 || data[0] !== 1'b0)
      fail($sformatf("STATUS %h with traffic waiting and enable 0", data));
    reg_write(REG_CTRL, 32'd1);
    drain();
    check_idle();
    reg_expect(REG_STATUS, 32'h3, 32'h3);
  endtask

  // A root with one leaf of one particle, sent while the tile mask in force enables no tile.
  task automatic start_pair();
    int root;
    int leaf;
    root = node_new(-1, 0);
    node_first[root] = node_total;
    node_count[root] = 1;
    leaf = node_new(root, 1);
    make_leaf(leaf, 1);
    plan_tree(root, 0, -1);
  endtask

  // With enable 1, a configuration that enables no tile dispatches nothing, so the engine never
  // becomes idle; a register write must still reach the copy and start the waiting nodes. Three
  // ways in: TILE_MASK 0 then a new mask, TILE_MASK 0 then CTRL 0, and a mask whose only set bits
  // lie above the tiles, which the register view cuts to 0.
  task automatic mask_resume(input logic [31:0] blocked_mask, input bit by_ctrl);
    int done_before;
    new_session();
    reg_write(REG_CTRL, 32'd1);
    reg_write(REG_INV_THETA, FP_ONE);
    reg_write(REG_ROOT_SIZE, FP_ONE);
    reg_write(REG_TILE_MASK, blocked_mask);
    inv_theta = FP_ONE;
    root_size = FP_ONE;
    done_before = nodes_done;
    window = ENTRIES;
    ready_percent = 100;
    send_gap_percent = 0;
    start_pair();
    core_wait(2000);
    if (nodes_done != done_before)
      fail($sformatf("mask %h: %0d results with no tile enabled", blocked_mask,
                     nodes_done - done_before));
    reg_expect(REG_STATUS, 32'h0000_0002, 32'hFFFF_FFFF);
    if (by_ctrl) begin
      reg_write(REG_CTRL, 32'd0);
      core_wait(40);
      reg_expect(REG_STATUS, 32'h0000_0000, 32'hFFFF_FFFF);
      reg_write(REG_TILE_MASK, 32'((64'd1 << TILES) - 1));
      reg_write(REG_CTRL, 32'd1);
    end else begin
      reg_write(REG_TILE_MASK, 32'((64'd1 << TILES) - 1));
    end
    for (int cycles = 0; cycles < 3000 && nodes_done < done_before + 2; cycles++)
      @(posedge core_clk);
    if (nodes_done != done_before + 2) begin
      stuck_report($sformatf("mask %h, resumed by %s", blocked_mask,
                             by_ctrl ? "CTRL" : "TILE_MASK"));
      return;
    end
    drain();
    check_idle();
    reg_expect(REG_STATUS, 32'h0000_0003, 32'hFFFF_FFFF);
  endtask

  task automatic test_mask_resume();
    mask_resume(32'd0, 1'b0);
    mask_resume(32'd0, 1'b1);
    mask_resume(~32'((64'd1 << TILES) - 1), 1'b0);
  endtask

  // Eight-child nodes and full leaves, several trees back to back.
  task automatic test_workload();
    longint first_cycle;
    longint last_cycle;
    int from;
    int to;
    longint sent_cycle;
    int leaf;
    new_session();
    enable_engine(random_scalar(), random_scalar());
    window = ENTRIES;
    ready_percent = 100;
    send_gap_percent = 0;

    // latency of one full leaf on an idle engine
    leaf = tree_new(0, 1, 1'b1, 0);
    plan_tree(leaf, 0, -1);
    drain();
    $display("FIGURE leaf_latency_cycles %0d", node_done_cycle[leaf] - node_sent_cycle[leaf]);

    new_session();
    for (int tree = 0; tree < 5; tree++)
      start_tree(2, 73, 1'b1, 0);
    drain();
    check_idle();
    from = 2 * TILES;
    to = qualifying_cycle.size() - 2 * TILES;
    if (to - from < 2 * TILES) begin
      fail("too few results for a steady state");
      return;
    end
    first_cycle = qualifying_cycle[from];
    last_cycle = qualifying_cycle[to];
    $display("FIGURE node_interval_cycles %.2f",
             real'(last_cycle - first_cycle) / real'(to - from));
    $display("FIGURE tiles %0d", TILES);
  endtask

  task automatic run_test(input string name);
    case (name)
      "random": test_random();
      "protocol": test_protocol();
      "stall": test_stall();
      "regs": test_regs();
      "errors": test_errors();
      "resets": test_resets();
      "late_enable": test_late_enable();
      "mask_resume": test_mask_resume();
      "special": test_special();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;
    core_cycle = 0;
    core_reset_cycles = 0;
    core_run_cycles = 0;
    cfg_reset_cycles = 0;
    first_nd_credit = -1;
    first_pt_credit = -1;
    nd_credits_seen = 0;
    pt_credits_seen = 0;
    nd_beats_sent = 0;
    pt_beats_sent = 0;
    results_total = 0;
    particles_total = 0;
    beat_index = 0;
    beat_node = -1;
    held_valid = 1'b0;
    rs_tready = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    nd_tvalid = 1'b0;
    nd_tdata = '0;
    nd_tuser = '0;
    pt_tvalid = 1'b0;
    pt_tdata = '0;
    pt_tlast = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    direct_drive = 1'b0;
    groups_ahead = 1'b0;
    check_results = 1'b1;
    ready_percent = 100;
    send_gap_percent = 0;
    stall_until = 0;
    stall_on_last_child = 1'b0;
    header_hold = 0;
    reset_after_beat = 0;
    reset_request = 1'b0;
    particle_index = 0;
    window = ENTRIES;
    inv_theta = FP_ONE;
    root_size = FP_ONE;
    new_session();

    repeat (RESET_MIN_CYCLES + 2) @(posedge core_clk);
    @(posedge cfg_clk);
    drive_point();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_wait(24);

    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    // a comma-separated list runs its tests one after another
    test_list.delete();
    test_list.push_back("");
    foreach (test_name[i])
      if (test_name[i] == ",")
        test_list.push_back("");
      else
        test_list[$] = {test_list[$], string'(test_name[i])};
    foreach (test_list[i])
      run_test(test_list[i]);

    $display("%0d results, %0d particles, %0d core cycles, %0d runs outside the window",
             results_total, particles_total, core_cycle, window_escapes);
    if (errors != 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 200000.0);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
