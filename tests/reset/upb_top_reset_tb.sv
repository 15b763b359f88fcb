// Four-state reset check of the top: no control output unknown once both resets have been held.
module upb_top_reset_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import upb_pkg::*;

  localparam int CHECK_CYCLES = 64;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         nd_tvalid = 1'b0;
  logic [127:0] nd_tdata = 'x;
  logic [8:0]   nd_tuser = 'x;
  logic         nd_credit;
  logic         nd_rel_valid;
  logic [8:0]   nd_rel_slot;
  logic [3:0]   nd_rel_count;
  logic         pt_tvalid = 1'b0;
  logic [127:0] pt_tdata = 'x;
  logic         pt_tlast = 1'bx;
  logic         pt_credit;
  logic         rs_tvalid;
  logic [127:0] rs_tdata;
  logic         rs_tlast;
  logic         rs_tready = 1'b0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [7:0]   axil_awaddr = 'x;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = 'x;
  logic [3:0]   axil_wstrb = 'x;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [7:0]   axil_araddr = 'x;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  upb_top dut (.*);

  // CLOCKS
  // Both clocks rise in the same time step, as the divided clock does at the chip's clock unit.
  always begin
    #425 core_clk = 1'b1;
    #426 core_clk = 1'b0;
  end

  always begin
    #425 cfg_clk = 1'b1;
    #851 cfg_clk = 1'b0;
    #426;
  end

  // CHECKS
  int failures = 0;

  task automatic expect_known(input string name, input logic [127:0] value, input int cycle);
    if ($isunknown(value)) begin
      failures++;
      $error("cycle %0d: %s is unknown (%0h)", cycle, name, value);
    end
  endtask

  // scan_out is left out: in functional mode it shows whatever register ends each chain.
  task automatic check_outputs(input int cycle);
    expect_known("nd_credit", nd_credit, cycle);
    expect_known("nd_rel_valid", nd_rel_valid, cycle);
    expect_known("pt_credit", pt_credit, cycle);
    expect_known("rs_tvalid", rs_tvalid, cycle);
    expect_known("rs_tlast", rs_tlast, cycle);
    expect_known("axil_awready", axil_awready, cycle);
    expect_known("axil_wready", axil_wready, cycle);
    expect_known("axil_bvalid", axil_bvalid, cycle);
    expect_known("axil_bresp", axil_bresp, cycle);
    expect_known("axil_arready", axil_arready, cycle);
    expect_known("axil_rvalid", axil_rvalid, cycle);
    expect_known("axil_rresp", axil_rresp, cycle);
    expect_known("irq", irq, cycle);
    if (nd_rel_valid === 1'b1) begin
      expect_known("nd_rel_slot", nd_rel_slot, cycle);
      expect_known("nd_rel_count", nd_rel_count, cycle);
    end
    if (rs_tvalid === 1'b1) begin
      expect_known("rs_tdata", rs_tdata, cycle);
    end
    if (axil_rvalid === 1'b1) begin
      expect_known("axil_rdata", axil_rdata, cycle);
    end
  endtask

  // RESET AND OBSERVATION
  // Data inputs stay unknown while their valid is low, so that no control output can lean on them,
  // and every ready is low, so that none can clear a valid that reset missed.
  // The design's assertions are held off while the reset itself is still unknown.
  initial begin
    $assertoff(0, dut);
    repeat (RESET_MIN_CYCLES) @(posedge core_clk);
    $asserton(0, dut);
    #100;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end
    if (failures == 0) begin
      $display("RESET CHECK PASS upb_top after %0d cycles of reset", RESET_MIN_CYCLES);
    end else begin
      $display("RESET CHECK FAIL upb_top: %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
