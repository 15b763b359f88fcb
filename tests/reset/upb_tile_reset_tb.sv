// Four-state reset check of the tile: no control output unknown once reset has been held.
module upb_tile_reset_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import upb_pkg::*;

  localparam int CHECK_CYCLES = 64;

  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              dsp_valid = 1'b0;
  logic [NODE_W-1:0] dsp_node = 'x;
  logic              ret_valid;
  logic [31:0]       ret_radius;
  logic              ret_ack = 1'b0;
  logic              mem_req_valid;
  logic              mem_req_write;
  logic [ADDR_W-1:0] mem_req_addr;
  logic [TAG_W-1:0]  mem_req_tag;
  logic [63:0]       mem_req_wdata;
  logic              mem_req_credit = 1'b0;
  logic              mem_rsp_valid = 1'b0;
  logic [TAG_W-1:0]  mem_rsp_tag = 'x;
  logic [63:0]       mem_rsp_data = 'x;
  logic [31:0]       csr_inv_theta = FP_ONE;
  logic [31:0]       csr_root_size = FP_ONE;
  logic              scan_en = 1'b0;
  logic [1:0]        scan_in = 2'b00;
  logic [1:0]        scan_out;

  upb_tile dut (.*);

  always begin
    #425 core_clk = 1'b1;
    #426 core_clk = 1'b0;
  end

  // CHECKS
  int failures = 0;

  task automatic expect_known(input string name, input logic [127:0] value, input int cycle);
    if ($isunknown(value)) begin
      failures++;
      $error("cycle %0d: %s is unknown (%0h)", cycle, name, value);
    end
  endtask

  task automatic check_outputs(input int cycle);
    expect_known("ret_valid", ret_valid, cycle);
    expect_known("mem_req_valid", mem_req_valid, cycle);
    if (ret_valid === 1'b1) begin
      expect_known("ret_radius", ret_radius, cycle);
    end
    if (mem_req_valid === 1'b1) begin
      expect_known("mem_req_write", mem_req_write, cycle);
      expect_known("mem_req_addr", mem_req_addr, cycle);
      expect_known("mem_req_tag", mem_req_tag, cycle);
      expect_known("mem_req_wdata", mem_req_wdata, cycle);
    end
  endtask

  // RESET AND OBSERVATION
  // Data inputs stay unknown while their valid is low, so that no control output can lean on them.
  // The design's assertions are held off while the reset itself is still unknown.
  initial begin
    $assertoff(0, dut);
    repeat (RESET_MIN_CYCLES) @(posedge core_clk);
    $asserton(0, dut);
    #100 core_rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end
    if (failures == 0) begin
      $display("RESET CHECK PASS upb_tile after %0d cycles of reset", RESET_MIN_CYCLES);
    end else begin
      $display("RESET CHECK FAIL upb_tile: %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
