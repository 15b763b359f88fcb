// Scan shift check of the stitched tile netlist.
module upb_tile_scan_tb;
  timeunit 1ps;
  timeprecision 1ps;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          dsp_valid = 1'b0;
  logic [126:0]  dsp_node = '0;
  logic          ret_valid;
  logic [31:0]   ret_radius;
  logic          ret_ack = 1'b0;
  logic          mem_req_valid;
  logic          mem_req_write;
  logic [12:0]   mem_req_addr;
  logic [3:0]    mem_req_tag;
  logic [63:0]   mem_req_wdata;
  logic          mem_req_credit = 1'b0;
  logic          mem_rsp_valid = 1'b0;
  logic [3:0]    mem_rsp_tag = '0;
  logic [63:0]   mem_rsp_data = '0;
  logic [31:0]   csr_inv_theta = '0;
  logic [31:0]   csr_root_size = '0;
  logic          scan_en = 1'b1;
  logic [1:0]    scan_in;
  logic [1:0]    scan_out;

  upb_tile dut (.*);

  // SHIFT CLOCK
  always #2500 core_clk = ~core_clk;

  upb_scan_shifter #(.CHAINS(2), .LEVEL("upb_tile")) u_shifter (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
