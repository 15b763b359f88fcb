// Self-checking testbench of the register view, the core copy and their resets.
module upb_regs_tb;
  import upb_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [TILES-1:0] MASK_ALL = '1;

  // CLOCKS AND RESETS
  // One process toggles both clocks, so that a cfg_clk edge and the core_clk edge under it
  // fall in one step and every flop samples the values from before them.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real  half_period_ns = 0.4255;

  always begin
    #(half_period_ns * 1ns);
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #(half_period_ns * 1ns);
    core_clk = 1'b0;
  end

  // DUT
  logic                axil_awvalid = 1'b0;
  logic                axil_awready;
  logic [7:0]          axil_awaddr = '0;
  logic                axil_wvalid = 1'b0;
  logic                axil_wready;
  logic [31:0]         axil_wdata = '0;
  logic [3:0]          axil_wstrb = '0;
  logic                axil_bvalid;
  logic                axil_bready = 1'b0;
  logic [1:0]          axil_bresp;
  logic                axil_arvalid = 1'b0;
  logic                axil_arready;
  logic [7:0]          axil_araddr = '0;
  logic                axil_rvalid;
  logic                axil_rready = 1'b0;
  logic [31:0]         axil_rdata;
  logic [1:0]          axil_rresp;
  logic                irq;
  logic                view_ctrl_enable;
  logic [31:0]         view_inv_theta;
  logic [31:0]         view_root_size;
  logic [TILES-1:0]    view_tile_mask;
  logic                view_valid;
  logic [ERRORS_W-1:0] errors_clear;
  logic                core_enable;
  logic [31:0]         core_inv_theta;
  logic [31:0]         core_root_size;
  logic [TILES-1:0]    core_tile_mask;
  logic [ERRORS_W-1:0] errors;
  logic [31:0]         results;
  logic [31:0]         particles;
  logic                status_idle;
  logic [7:0]          status_busy_tiles;
  logic                engine_idle = 1'b1;
  logic [7:0]          busy_tiles = '0;
  logic [ERRORS_W-1:0] err_event;
  logic                result_event = 1'b0;
  logic                particle_event = 1'b0;

  upb_cfg_regs u_regs (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .*
  );

  upb_core_csr u_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .*
  );

  int errors_seen = 0;
  int checks = 0;
  longint core_cycle = 0;

  task automatic fail(input string message);
    errors_seen++;
    if (errors_seen <= 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // REGISTER MODEL
  // Updated at each write's handshake. A read sees every write taken in its own edge or before.
  logic                model_enable;
  logic [31:0]         model_inv_theta;
  logic [31:0]         model_root_size;
  logic [TILES-1:0]    model_tile_mask;
  logic [ERRORS_W-1:0] model_irq_enable;
  bit                  model_events_quiet = 1'b1;   // ERRORS, STATUS and counters hold still

  function automatic bit in_map(input logic [7:0] address);
    return address[1:0] == 2'b00 && address <= REG_PARTICLES;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                        input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  task automatic model_reset_from_copy();
    model_enable = core_enable;
    model_inv_theta = core_inv_theta;
    model_root_size = core_root_size;
    model_tile_mask = core_tile_mask;
    model_irq_enable = '0;
  endtask

  task automatic model_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (!in_map(address)) begin
      return;
    end
    case (address)
      REG_CTRL: if (strobe[0]) model_enable = data[0];
      REG_INV_THETA: model_inv_theta = merge(model_inv_theta, data, strobe);
      REG_ROOT_SIZE: model_root_size = merge(model_root_size, data, strobe);
      REG_TILE_MASK: model_tile_mask = TILES'(merge(32'(model_tile_mask), data, strobe));
      REG_IRQ_ENABLE: if (strobe[0]) model_irq_enable = data[ERRORS_W-1:0];
      default: ;
    endcase
  endtask

  // Expected read value, or a bit set in known = 0 where the value moves with core events.
  task automatic model_read(input logic [7:0] address, output logic [31:0] value, output bit known);
    known = 1'b1;
    value = '0;
    if (!in_map(address)) begin
      return;
    end
    case (address)
      REG_ID:         value = BLOCK_ID;
      REG_CTRL:       value = 32'(model_enable);
      REG_INV_THETA:  value = model_inv_theta;
      REG_ROOT_SIZE:  value = model_root_size;
      REG_TILE_MASK:  value = 32'(model_tile_mask);
      REG_IRQ_ENABLE: value = 32'(model_irq_enable);
      default:        known = 1'b0;
    endcase
  endtask

  // AXI MONITOR
  logic [1:0]  bresp_expected [$];
  logic [31:0] rdata_expected [$];
  logic [1:0]  rresp_expected [$];
  bit          rdata_known [$];
  int          writes_open = 0;
  int          reads_open = 0;
  int          writes_done = 0;
  int          reads_done = 0;
  int          writes_offered = 0;
  int          reads_offered = 0;
  int          slverr_seen = 0;
  int          cfg_reset_edges = 0;
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;
  logic [31:0] last_read_value;
  logic [1:0]  last_read_resp;

  always @(posedge cfg_clk) begin
    cfg_reset_edges <= cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (!cfg_rst_n) begin
      if (cfg_reset_edges > 0 && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)) begin
        fail("a ready is high in cfg reset");
      end
      if (cfg_reset_edges > 0 && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0 || irq !== 1'b0)) begin
        fail("bvalid, rvalid or irq high in cfg reset");
      end
    end else begin
      if (axil_awready !== axil_wready) begin
        fail("awready and wready differ");
      end

      // responses held until taken
      if (last_bvalid && !last_bready && (axil_bvalid !== 1'b1 || axil_bresp !== last_bresp)) begin
        fail("write response changed before bready");
      end
      if (last_rvalid && !last_rready && (axil_rvalid !== 1'b1 || axil_rdata !== last_rdata || axil_rresp !== last_rresp)) begin
        fail("read response changed before rready");
      end

      // write taken
      if (axil_awvalid && axil_awready) begin
        if (!axil_wvalid) begin
          fail("write address taken without its data");
        end
        model_write(axil_awaddr, axil_wdata, axil_wstrb);
        bresp_expected.push_back(in_map(axil_awaddr) ? OKAY : SLVERR);
        writes_open++;
        if (writes_open > 1) begin
          fail("second write taken before the first response");
        end
      end
      if (axil_bvalid === 1'b1 && axil_bready) begin
        if (bresp_expected.size() == 0) begin
          fail("write response without a write");
        end else begin
          logic [1:0] expected;
          expected = bresp_expected.pop_front();
          checks++;
          if (axil_bresp !== expected) begin
            fail($sformatf("bresp %0d, expected %0d", axil_bresp, expected));
          end
          if (expected == SLVERR) begin
            slverr_seen++;
          end
        end
        writes_open--;
        writes_done++;
      end

      // read taken, after the write of the same edge
      if (axil_arvalid && axil_arready) begin
        logic [31:0] value;
        bit known;
        model_read(axil_araddr, value, known);
        rdata_expected.push_back(value);
        rdata_known.push_back(known);
        rresp_expected.push_back(in_map(axil_araddr) ? OKAY : SLVERR);
        reads_open++;
        if (reads_open > 1) begin
          fail("second read taken before the first response");
        end
      end
      if (axil_rvalid === 1'b1 && axil_rready) begin
        if (rresp_expected.size() == 0) begin
          fail("read response without a read");
        end else begin
          logic [31:0] value;
          logic [1:0] resp;
          bit known;
          value = rdata_expected.pop_front();
          known = rdata_known.pop_front();
          resp = rresp_expected.pop_front();
          checks++;
          if (axil_rresp !== resp) begin
            fail($sformatf("rresp %0d, expected %0d", axil_rresp, resp));
          end
          if (known && axil_rdata !== value) begin
            fail($sformatf("rdata %h, expected %h", axil_rdata, value));
          end
          if (resp == SLVERR) begin
            slverr_seen++;
          end
        end
        last_read_value = axil_rdata;
        last_read_resp = axil_rresp;
        reads_open--;
        reads_done++;
      end
    end
    last_bvalid <= axil_bvalid;
    last_bready <= axil_bready;
    last_bresp <= axil_bresp;
    last_rvalid <= axil_rvalid;
    last_rready <= axil_rready;
    last_rdata <= axil_rdata;
    last_rresp <= axil_rresp;
  end

  // AXI MASTER
  int ready_percent = 50;
  bit master_stop = 1'b0;                 // abandons the accesses in progress
  int valid_delay_max = 3;
  bit random_ready = 1'b1;

  always @(posedge cfg_clk) begin
    axil_bready <= random_ready ? int'($urandom_range(99)) < ready_percent : 1'b1;
    axil_rready <= random_ready ? int'($urandom_range(99)) < ready_percent : 1'b1;
  end

  // Offers one write and returns after its handshake, without waiting for the response. The
  // master works on the falling edge, where the flop outputs of the DUT hold still: a ready seen
  // there with its valid means a handshake at the next rising edge.
  task automatic offer_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int address_delay;
    int data_delay;
    address_delay = int'($urandom_range(valid_delay_max));
    data_delay = int'($urandom_range(valid_delay_max));
    @(negedge cfg_clk);
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    for (int i = 0; !(axil_awvalid && axil_awready); i++) begin
      if (i > 0) begin
        @(negedge cfg_clk);
      end
      if (master_stop) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        return;
      end
      if (i >= address_delay) begin
        axil_awvalid = 1'b1;
      end
      if (i >= data_delay) begin
        axil_wvalid = 1'b1;
      end
    end
    @(negedge cfg_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    writes_offered++;
  endtask

  task automatic offer_read(input logic [7:0] address);
    int delay;
    delay = int'($urandom_range(valid_delay_max));
    @(negedge cfg_clk);
    axil_araddr = address;
    for (int i = 0; !(axil_arvalid && axil_arready); i++) begin
      if (i > 0) begin
        @(negedge cfg_clk);
      end
      if (master_stop) begin
        axil_arvalid = 1'b0;
        return;
      end
      if (i >= delay) begin
        axil_arvalid = 1'b1;
      end
    end
    @(negedge cfg_clk);
    axil_arvalid = 1'b0;
    reads_offered++;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (!master_stop && (writes_done != writes_offered || reads_done != reads_offered)) begin
      @(posedge cfg_clk);
      guard++;
      if (guard > 200) begin
        fail("AXI response missing");
        break;
      end
    end
    @(posedge cfg_clk);
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    offer_write(address, data, strobe);
    wait_idle();
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] value);
    offer_read(address);
    wait_idle();
    value = last_read_value;
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(address, value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
    end
  endtask

  // CORE SIDE
  bit   traffic_on = 1'b0;                // random busy and idle periods
  bit   events_on = 1'b0;                 // random error, result and particle events
  bit   set_wins = 1'b0;                  // raise the errors being cleared in the clearing cycle
  int   busy_left = 0;
  logic [ERRORS_W-1:0] random_event = '0;
  logic [ERRORS_W-1:0] directed_event = '0;
  logic [ERRORS_W-1:0] clear_before = '0;
  int   results_count = 0;
  int   particles_count = 0;

  // In set_wins mode the event is the same clear edge that the core acts on, so it lands in
  // exactly the cycle of the clear.
  assign err_event = random_event | directed_event | (set_wins ? (errors_clear & ~clear_before) : '0);

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    clear_before <= errors_clear;
    if (traffic_on) begin
      if (busy_left > 0) begin
        busy_left <= busy_left - 1;
        engine_idle <= 1'b0;
        busy_tiles <= 8'($urandom_range(TILES));
      end else begin
        engine_idle <= 1'b1;
        busy_tiles <= '0;
        if (int'($urandom_range(99)) < 20) begin
          busy_left <= int'($urandom_range(40));
        end
      end
    end
    random_event <= events_on && int'($urandom_range(99)) < 5 ? ERRORS_W'(1 << $urandom_range(ERRORS_W - 1)) : '0;
    result_event <= events_on && int'($urandom_range(99)) < 30;
    particle_event <= events_on && int'($urandom_range(99)) < 40;
    if (!core_rst_n) begin
      results_count <= 0;
      particles_count <= 0;
    end else begin
      results_count <= results_count + int'(result_event);
      particles_count <= particles_count + int'(particle_event);
    end
  end

  // COPY RULE CHECKER
  // In every core cycle the copy must follow the view exactly when the rules allow it and hold
  // otherwise. The window of a cfg reset runs from its first edge to the edge that reloads the view.
  bit   cfg_window = 1'b1;
  int   copies = 0;
  int   held_busy = 0;
  int   held_window = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_window <= 1'b1;
    end else begin
      cfg_window <= 1'b0;
    end
  end

  logic                copy_enable_before;
  logic [31:0]         copy_inv_theta_before;
  logic [31:0]         copy_root_size_before;
  logic [TILES-1:0]    copy_tile_mask_before;
  logic                view_enable_before;
  logic [31:0]         view_inv_theta_before;
  logic [31:0]         view_root_size_before;
  logic [TILES-1:0]    view_tile_mask_before;
  bit                  allowed_before;
  bit                  core_reset_before = 1'b1;

  always @(posedge core_clk) begin
    // state after the last edge, against what was sampled before it
    if (core_cycle < 2) begin
      // nothing sampled yet
    end else if (core_reset_before) begin
      if (core_enable !== 1'b0 || core_inv_theta !== FP_ONE || core_root_size !== FP_ONE || core_tile_mask !== MASK_ALL) begin
        fail("core copy not at its reset values after a core reset edge");
      end
    end else if (allowed_before) begin
      if ({core_enable, core_inv_theta, core_root_size, core_tile_mask}
          !== {view_enable_before, view_inv_theta_before, view_root_size_before, view_tile_mask_before}) begin
        fail("core copy did not follow the view");
      end
      if ({core_enable, core_inv_theta, core_root_size, core_tile_mask}
          !== {copy_enable_before, copy_inv_theta_before, copy_root_size_before, copy_tile_mask_before}) begin
        copies++;
      end
    end else if ({core_enable, core_inv_theta, core_root_size, core_tile_mask}
                 !== {copy_enable_before, copy_inv_theta_before, copy_root_size_before, copy_tile_mask_before}) begin
      fail("core copy changed while copying was not allowed");
    end

    core_reset_before = !core_rst_n;
    allowed_before = !cfg_window && (!core_enable || engine_idle || core_tile_mask == '0);
    if (!core_reset_before && !allowed_before
        && {view_enable_before, view_inv_theta_before, view_root_size_before, view_tile_mask_before}
           !== {core_enable, core_inv_theta, core_root_size, core_tile_mask}) begin
      if (cfg_window) begin
        held_window++;
      end else begin
        held_busy++;
      end
    end
    copy_enable_before = core_enable;
    copy_inv_theta_before = core_inv_theta;
    copy_root_size_before = core_root_size;
    copy_tile_mask_before = core_tile_mask;
    view_enable_before = view_ctrl_enable;
    view_inv_theta_before = view_inv_theta;
    view_root_size_before = view_root_size;
    view_tile_mask_before = view_tile_mask;
  end

  // PHASES
  task automatic apply_resets(input bit core, input bit cfg, input int cfg_cycles);
    @(negedge cfg_clk);
    if (core) core_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;
    repeat (cfg_cycles) @(negedge cfg_clk);
    if (cfg) begin
      bresp_expected.delete();
      rdata_expected.delete();
      rresp_expected.delete();
      rdata_known.delete();
      writes_open = 0;
      reads_open = 0;
      writes_offered = writes_done;
      reads_offered = reads_done;
    end
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic random_traffic(input int accesses, input bit with_errors);
    logic [7:0] writable [5];
    writable = '{REG_CTRL, REG_INV_THETA, REG_ROOT_SIZE, REG_TILE_MASK, REG_IRQ_ENABLE};
    fork
      for (int i = 0; i < accesses && !master_stop; i++) begin
        logic [7:0] address;
        int pick;
        pick = int'($urandom_range(99));
        address = writable[$urandom_range(4)];
        if (with_errors && pick < 15) begin
          address = 8'($urandom_range(255));
        end else if (pick < 20) begin
          address = REG_ID;
        end
        offer_write(address, $urandom(), 4'($urandom_range(15)));
      end
      for (int i = 0; i < accesses && !master_stop; i++) begin
        logic [7:0] address;
        int pick;
        pick = int'($urandom_range(99));
        address = writable[$urandom_range(4)];
        if (with_errors && pick < 15) begin
          address = 8'($urandom_range(255));
        end else if (pick < 20) begin
          address = REG_ID;
        end
        offer_read(address);
      end
    join
    wait_idle();
  endtask

  task automatic check_readback(input string what);
    expect_reg(REG_CTRL, 32'(model_enable), what);
    expect_reg(REG_INV_THETA, model_inv_theta, what);
    expect_reg(REG_ROOT_SIZE, model_root_size, what);
    expect_reg(REG_TILE_MASK, 32'(model_tile_mask), what);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // reset values and the map
  task automatic test_map();
    expect_reg(REG_ID, BLOCK_ID, "ID");
    expect_reg(REG_CTRL, 0, "CTRL reset");
    expect_reg(REG_INV_THETA, FP_ONE, "INV_THETA reset");
    expect_reg(REG_ROOT_SIZE, FP_ONE, "ROOT_SIZE reset");
    expect_reg(REG_TILE_MASK, 32'(MASK_ALL), "TILE_MASK reset");
    expect_reg(REG_STATUS, {16'b0, 8'b0, 6'b0, 1'b0, 1'b1}, "STATUS reset");
    expect_reg(REG_ERRORS, 0, "ERRORS reset");
    expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE reset");
    expect_reg(REG_RESULTS, 0, "RESULTS reset");
    expect_reg(REG_PARTICLES, 0, "PARTICLES reset");

    // SLVERR changes nothing and reads 0
    for (int a = 0; a < 256; a++) begin
      if (!in_map(8'(a))) begin
        write_reg(8'(a), 32'hFFFF_FFFF);
        offer_read(8'(a));
        wait_idle();
        if (last_read_resp !== SLVERR || last_read_value !== 0) begin
          fail($sformatf("address %h: resp %0d data %h", a, last_read_resp, last_read_value));
        end
      end
    end
    check_readback("after SLVERR accesses");
    expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after SLVERR accesses");
    expect_reg(REG_ERRORS, 0, "ERRORS after SLVERR accesses");

    // writes to read-only registers are ignored
    write_reg(REG_ID, 0);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_RESULTS, 32'h1234);
    write_reg(REG_PARTICLES, 32'h1234);
    expect_reg(REG_ID, BLOCK_ID, "ID after write");
    expect_reg(REG_RESULTS, 0, "RESULTS after write");
    expect_reg(REG_PARTICLES, 0, "PARTICLES after write");

    // byte strobes
    write_reg(REG_INV_THETA, 32'h1122_3344, 4'b0101);
    expect_reg(REG_INV_THETA, merge(FP_ONE, 32'h1122_3344, 4'b0101), "INV_THETA strobes");
    write_reg(REG_TILE_MASK, 32'h0000_0000, 4'b0010);
    expect_reg(REG_TILE_MASK, 32'(MASK_ALL) & 32'h0000_00FF, "TILE_MASK strobes");
    write_reg(REG_TILE_MASK, 32'hFFFF_FFFF);
    expect_reg(REG_TILE_MASK, 32'(MASK_ALL), "TILE_MASK width");

    // a write and a read of one register offered in the same cycle
    valid_delay_max = 0;
    fork
      offer_write(REG_ROOT_SIZE, 32'h4040_0000, 4'hF);
      offer_read(REG_ROOT_SIZE);
    join
    wait_idle();
    if (last_read_value !== 32'h4040_0000) begin
      fail($sformatf("read beside a write gave %h", last_read_value));
    end
    valid_delay_max = 3;
  endtask

  // The event is sampled by a core edge that is also a cfg edge, or by the one between two.
  task automatic pulse_error(input int bit_index, input bit on_cfg_edge);
    @(posedge cfg_clk);
    @(negedge core_clk);
    if (on_cfg_edge) begin
      @(negedge core_clk);
    end
    directed_event = ERRORS_W'(1 << bit_index);
    @(negedge core_clk);
    directed_event = '0;
    wait_core(4);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    for (int b = 0; b < ERRORS_W; b++) begin
      for (int phase = 0; phase < 2; phase++) begin
        pulse_error(b, phase == 1);
        expect_reg(REG_ERRORS, 32'(1 << b), $sformatf("error %0d raised on phase %0d", b, phase));
        write_reg(REG_ERRORS, 32'(1 << b));
        expect_reg(REG_ERRORS, 0, $sformatf("error %0d cleared", b));
      end
    end

    // clear writes only the ones, and only with byte 0 strobed
    for (int b = 0; b < ERRORS_W; b++) begin
      pulse_error(b, 1'b0);
    end
    write_reg(REG_ERRORS, 32'h3F, 4'b1110);
    expect_reg(REG_ERRORS, 32'h3F, "ERRORS clear without strobe");
    write_reg(REG_ERRORS, 32'h15);
    expect_reg(REG_ERRORS, 32'h2A, "ERRORS partial clear");

    // set wins over a clear in the same cycle
    set_wins = 1'b1;
    write_reg(REG_ERRORS, 32'h2A);
    set_wins = 1'b0;
    expect_reg(REG_ERRORS, 32'h2A, "set wins");
    write_reg(REG_ERRORS, 32'h3F);
    expect_reg(REG_ERRORS, 0, "ERRORS cleared after set wins");

    // interrupt
    write_reg(REG_IRQ_ENABLE, 32'h04);
    pulse_error(3, 1'b0);
    wait_core(4);
    if (irq !== 1'b0) fail("irq from a masked error");
    pulse_error(2, 1'b1);
    wait_core(4);
    if (irq !== 1'b1) fail("irq missing");
    write_reg(REG_ERRORS, 32'h04);
    wait_core(4);
    if (irq !== 1'b0) fail("irq still high after clear");
    write_reg(REG_IRQ_ENABLE, 32'h08);
    wait_core(4);
    if (irq !== 1'b1) fail("irq missing after enable");
    write_reg(REG_ERRORS, 32'h3F);
    write_reg(REG_IRQ_ENABLE, 0);
    read_reg(REG_ERRORS, value);
    if (value !== 0) fail("ERRORS not clear at the end");
  endtask

  task automatic test_counters_status();
    events_on = 1'b1;
    wait_core(500);
    events_on = 1'b0;
    wait_core(4);
    expect_reg(REG_RESULTS, 32'(results_count), "RESULTS");
    expect_reg(REG_PARTICLES, 32'(particles_count), "PARTICLES");
    write_reg(REG_ERRORS, 32'h3F);

    @(negedge core_clk);
    engine_idle = 1'b0;
    busy_tiles = 8'd7;
    wait_core(4);
    expect_reg(REG_STATUS, {16'b0, 8'd7, 6'b0, core_enable, 1'b0}, "STATUS busy");
    @(negedge core_clk);
    engine_idle = 1'b1;
    busy_tiles = 8'd0;
    wait_core(4);
    expect_reg(REG_STATUS, {16'b0, 8'd0, 6'b0, core_enable, 1'b1}, "STATUS idle");
  endtask

  // The configuration copy under its three rules.
  task automatic test_copy();
    logic [31:0]      root_size_before;
    logic [TILES-1:0] tile_mask_before;
    // enable 0: copied in every cycle, busy or not
    write_reg(REG_CTRL, 0);
    write_reg(REG_ROOT_SIZE, FP_ONE);
    wait_core(4);
    @(negedge core_clk);
    engine_idle = 1'b0;
    write_reg(REG_INV_THETA, 32'h4000_0000);
    wait_core(4);
    if (core_inv_theta !== 32'h4000_0000) fail("busy copy with enable 0");

    // enable written before traffic, then held while busy
    @(negedge core_clk);
    engine_idle = 1'b1;
    write_reg(REG_CTRL, 1);
    wait_core(4);
    if (core_enable !== 1'b1) fail("enable not copied while idle");
    @(negedge core_clk);
    engine_idle = 1'b0;
    root_size_before = core_root_size;
    tile_mask_before = core_tile_mask;
    write_reg(REG_ROOT_SIZE, 32'h4100_0000);
    write_reg(REG_TILE_MASK, 32'h0F0);
    write_reg(REG_CTRL, 0);
    wait_core(20);
    if (core_root_size !== root_size_before || core_tile_mask !== tile_mask_before || core_enable !== 1'b1) begin
      fail("copy changed while busy with enable 1");
    end
    @(negedge core_clk);
    engine_idle = 1'b1;
    wait_core(4);
    if (core_root_size !== 32'h4100_0000 || core_tile_mask !== TILES'(32'h0F0) || core_enable !== 1'b0) begin
      fail("copy not taken at idle");
    end

    // enable 1 with a mask that enables no tile: copied while busy, since nothing is dispatched
    write_reg(REG_TILE_MASK, 0);
    write_reg(REG_CTRL, 1);
    wait_core(4);
    @(negedge core_clk);
    engine_idle = 1'b0;
    write_reg(REG_TILE_MASK, 32'(MASK_ALL));
    wait_core(4);
    if (core_enable !== 1'b1 || core_tile_mask !== MASK_ALL) fail("busy copy with no tile enabled");
    root_size_before = core_root_size;
    write_reg(REG_ROOT_SIZE, 32'h4200_0000);
    wait_core(20);
    if (core_root_size !== root_size_before) fail("copy changed while busy once a tile is enabled");
    @(negedge core_clk);
    engine_idle = 1'b1;
    wait_core(4);
    if (core_root_size !== 32'h4200_0000) fail("copy not taken at idle after a busy mask copy");
  endtask

  // cfg reset alone while busy with enable 1, then while idle: the copy must not move, and the
  // view must read back what is in force. An access is offered in the first cycle after it.
  task automatic test_cfg_reset(input bit idle_during);
    logic [31:0] inv_theta_in_force;
    logic [31:0] root_size_in_force;
    write_reg(REG_INV_THETA, 32'h3E80_0000 + $urandom_range(255));
    write_reg(REG_ROOT_SIZE, 32'h4280_0000 + $urandom_range(255));
    write_reg(REG_CTRL, 1);
    wait_core(4);
    inv_theta_in_force = core_inv_theta;
    root_size_in_force = core_root_size;
    @(negedge core_clk);
    engine_idle = idle_during;
    traffic_on = 1'b0;
    fork
      random_traffic(20, 1'b1);
      begin
        repeat (int'($urandom_range(12))) @(posedge cfg_clk);
        master_stop = 1'b1;
      end
    join
    apply_resets(1'b0, 1'b1, RESET_MIN_CYCLES / 2);
    master_stop = 1'b0;
    model_reset_from_copy();
    // first cycle after the reset
    offer_read(REG_INV_THETA);
    wait_idle();
    if (last_read_value !== core_inv_theta) fail("first read after cfg reset");
    if (core_inv_theta !== inv_theta_in_force && !idle_during) fail("cfg reset changed the copy while busy");
    expect_reg(REG_ROOT_SIZE, core_root_size, "view reloaded from the copy");
    expect_reg(REG_CTRL, 32'(core_enable), "enable reloaded from the copy");
    expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after cfg reset");
    @(negedge core_clk);
    engine_idle = 1'b1;
  endtask

  // core reset alone: the view keeps its values and the copy reloads from it.
  task automatic test_core_reset();
    write_reg(REG_INV_THETA, 32'h4080_0000);
    write_reg(REG_CTRL, 1);
    events_on = 1'b1;
    traffic_on = 1'b1;
    fork
      random_traffic(30, 1'b0);
      begin
        repeat (int'($urandom_range(40))) @(posedge cfg_clk);
        apply_resets(1'b1, 1'b0, RESET_MIN_CYCLES / 2);
      end
    join
    events_on = 1'b0;
    traffic_on = 1'b0;
    @(negedge core_clk);
    engine_idle = 1'b1;
    busy_tiles = '0;
    wait_core(4);
    expect_reg(REG_RESULTS, 32'(results_count), "RESULTS after core reset");
    check_readback("view after core reset");
    if (core_enable !== model_enable || core_inv_theta !== model_inv_theta) fail("copy not reloaded after core reset");
  endtask

  // MAIN
  string test_name;
  int    seed = 1;

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
    void'($urandom(seed));

    apply_resets(1'b1, 1'b1, RESET_MIN_CYCLES / 2);
    wait_core(2);
    model_reset_from_copy();

    if (test_name == "all" || test_name == "map") begin
      test_map();
    end
    if (test_name == "all" || test_name == "random") begin
      random_traffic(400, 1'b1);
      random_ready = 1'b0;
      valid_delay_max = 0;
      random_traffic(200, 1'b1);
      random_ready = 1'b1;
      valid_delay_max = 3;
      check_readback("after random traffic");
    end
    if (test_name == "all" || test_name == "errors") begin
      test_errors();
      test_counters_status();
    end
    if (test_name == "all" || test_name == "copy") begin
      test_copy();
      traffic_on = 1'b1;
      random_traffic(200, 1'b0);
      traffic_on = 1'b0;
    end
    if (test_name == "all" || test_name == "resets") begin
      test_cfg_reset(1'b0);
      test_cfg_reset(1'b1);
      test_core_reset();
      // both together, then an access in the first cycle after
      apply_resets(1'b1, 1'b1, RESET_MIN_CYCLES / 2);
      model_reset_from_copy();
      offer_read(REG_CTRL);
      wait_idle();
      if (last_read_value !== 0) fail("CTRL after both resets");
      check_readback("after both resets");
    end

    $display("checks %0d writes %0d reads %0d SLVERR %0d copies %0d held busy %0d held in cfg reset %0d",
             checks, writes_done, reads_done, slverr_seen, copies, held_busy, held_window);
    if (checks == 0) begin
      fail("nothing checked");
    end
    if ((test_name == "all" || test_name == "resets") && held_window == 0) begin
      fail("no cycle held a copy back during a cfg reset");
    end
    if ((test_name == "all" || test_name == "copy") && held_busy == 0) begin
      fail("no cycle held a copy back while busy");
    end
    if (errors_seen == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors_seen);
    end
    $finish;
  end

  initial begin
    #(1ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
