// Scan shift check of the stitched top netlist with its tiles.
module upb_top_scan_tb;
  timeunit 1ps;
  timeprecision 1ps;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         nd_tvalid = 1'b0;
  logic [127:0] nd_tdata = '0;
  logic [8:0]   nd_tuser = '0;
  logic         nd_credit;
  logic         nd_rel_valid;
  logic [8:0]   nd_rel_slot;
  logic [3:0]   nd_rel_count;
  logic         pt_tvalid = 1'b0;
  logic [127:0] pt_tdata = '0;
  logic         pt_tlast = 1'b0;
  logic         pt_credit;
  logic         rs_tvalid;
  logic [127:0] rs_tdata;
  logic         rs_tlast;
  logic         rs_tready = 1'b0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [7:0]   axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [7:0]   axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         irq;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  upb_top dut (.*);

  // SHIFT CLOCKS
  // In shift mode both clocks run at the same 5 ns period, in phase.
  always #2500 core_clk = ~core_clk;
  always #2500 cfg_clk = ~cfg_clk;

  upb_scan_shifter #(.CHAINS(8), .LEVEL("upb_top")) u_shifter (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
