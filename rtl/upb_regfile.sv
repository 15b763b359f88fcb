// Tile register file with its operand flops, bypass, write ports and the port 5 register.
module upb_regfile (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // MULTIPLY ISSUE
  input  logic        mul_issue,
  input  logic [4:0]  mul_a_sel,
  input  logic [4:0]  mul_b_sel,
  input  logic [4:0]  mul_dst,

  // ADD ISSUE
  input  logic        add_issue,
  input  logic [4:0]  add_a_sel,
  input  logic [4:0]  add_b_sel,
  input  logic        add_negate,
  input  logic [4:0]  add_dst,

  // PORT 5
  input  logic        read_valid,
  input  logic        read_high,
  input  logic [4:0]  read_addr,
  output logic [31:0] read_data,
  output logic [63:0] store_data,

  // CONSTANTS
  input  logic [31:0] inv_theta,
  input  logic [31:0] cell_size,
  input  logic [31:0] center_x,
  input  logic [31:0] center_y,
  input  logic [31:0] center_z,

  // PIPES
  output logic        mul_en,
  output logic [31:0] mul_a,
  output logic [31:0] mul_b,
  input  logic [31:0] mul_result,
  output logic        add_en,
  output logic [31:0] add_a,
  output logic [31:0] add_b,
  output logic        add_negate_q,
  input  logic [31:0] add_result,

  // LOAD PORT
  input  logic        lw_valid,
  input  logic [3:0]  lw_pair,
  input  logic [63:0] lw_data,
  input  logic        iw_valid,
  input  logic [4:0]  iw_addr,
  input  logic [31:0] iw_data
);

  localparam int ENTRIES = 24;
  localparam logic [4:0] BYPASS_MUL = 5'd24;
  localparam logic [4:0] BYPASS_ADD = 5'd25;
  localparam logic [4:0] CONSTANT_0 = 5'd26;
  localparam logic [4:0] CONSTANT_1 = 5'd27;
  localparam logic [4:0] CONSTANT_2 = 5'd28;
  localparam logic [31:0] FP_THREE = 32'h4040_0000;

  logic reset_active;

  assign reset_active = ~rst_n;

  // PIPE TRACKING
  logic [2:0] mul_valid_q;
  logic [2:0] add_valid_q;
  logic [4:0] mul_dst_q [3];
  logic [4:0] add_dst_q [3];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      mul_valid_q <= '0;
      add_valid_q <= '0;
    end else begin
      mul_valid_q <= {mul_valid_q[1:0], mul_issue};
      add_valid_q <= {add_valid_q[1:0], add_issue};
    end
  end

  always_ff @(posedge gclk) begin
    mul_dst_q[0] <= mul_dst;
    mul_dst_q[1] <= mul_dst_q[0];
    mul_dst_q[2] <= mul_dst_q[1];
    add_dst_q[0] <= add_dst;
    add_dst_q[1] <= add_dst_q[0];
    add_dst_q[2] <= add_dst_q[1];
  end

  assign mul_en = mul_valid_q[0] | mul_valid_q[1];
  assign add_en = add_valid_q[0] | add_valid_q[1];

  // WRITE PORT REGISTERS
  logic        mul_port_clk;
  logic        add_port_clk;
  logic        mul_port_valid;
  logic        add_port_valid;
  logic [4:0]  mul_port_addr;
  logic [4:0]  add_port_addr;
  logic [31:0] mul_port_data;
  logic [31:0] add_port_data;

  upb_clock_gate u_mul_port_gate (
    .clk         (clk),
    .enable      ((mul_valid_q[2] & advance) | reset_active),
    .test_enable (scan_en),
    .gclk        (mul_port_clk)
  );

  upb_clock_gate u_add_port_gate (
    .clk         (clk),
    .enable      ((add_valid_q[2] & advance) | reset_active),
    .test_enable (scan_en),
    .gclk        (add_port_clk)
  );

  always_ff @(posedge mul_port_clk) begin
    mul_port_addr <= mul_dst_q[2];
    mul_port_data <= mul_result;
  end

  always_ff @(posedge add_port_clk) begin
    add_port_addr <= add_dst_q[2];
    add_port_data <= add_result;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      mul_port_valid <= 1'b0;
      add_port_valid <= 1'b0;
    end else begin
      mul_port_valid <= mul_valid_q[2];
      add_port_valid <= add_valid_q[2];
    end
  end

  // LOAD PORT
  // The iterative result takes the load port in a cycle without a load write. It writes one half
  // of its pair, so an entry has three write sources and the data are selected here, once.
  logic [3:0]  load_pair;
  logic [1:0]  load_half;                   // write enables of the even and the odd entry
  logic [63:0] load_data;

  assign load_pair = lw_valid ? lw_pair : iw_addr[4:1];
  assign load_half[0] = lw_valid | (iw_valid & ~iw_addr[0]);
  assign load_half[1] = lw_valid | (iw_valid & iw_addr[0]);
  assign load_data = lw_valid ? lw_data : {iw_data, iw_data};

  // ENTRIES
  // An entry has no reset: with every write select low its gate opens in reset and loads zero.
  logic [ENTRIES-1:0][31:0] entry;  // packed, so that each entry is a plain register and no memory

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        mul_write;
    logic        add_write;
    logic        load_write;
    logic        entry_clk;
    logic [31:0] entry_next;

    assign mul_write = mul_port_valid & (mul_port_addr == 5'(i));
    assign add_write = add_port_valid & (add_port_addr == 5'(i));
    assign load_write = load_half[i % 2] & (load_pair == 4'(i / 2));

    assign entry_next = ({32{mul_write}} & mul_port_data)
                      | ({32{add_write}} & add_port_data)
                      | ({32{load_write}} & load_data[32 * (i % 2) +: 32]);

    upb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (mul_write | add_write | load_write | reset_active),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= entry_next;
    end
  end

  // OPERAND SELECTION
  function automatic logic [31:0] select_operand(input logic [4:0] code,
                                                 input logic [31:0] constant_0,
                                                 input logic [31:0] constant_1,
                                                 input logic [31:0] constant_2);
    logic [31:0] operand;

    operand = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      operand = operand | ({32{code == 5'(i)}} & entry[i]);
    end
    operand = operand | ({32{code == BYPASS_MUL}} & mul_port_data);
    operand = operand | ({32{code == BYPASS_ADD}} & add_port_data);
    operand = operand | ({32{code == CONSTANT_0}} & constant_0);
    operand = operand | ({32{code == CONSTANT_1}} & constant_1);
    operand = operand | ({32{code == CONSTANT_2}} & constant_2);
    return operand;
  endfunction

  // OPERAND FLOPS
  // Code 29 on the add pipe selects nothing and so reads +0.
  always_ff @(posedge gclk) begin
    mul_a <= select_operand(mul_a_sel, FP_THREE, inv_theta, cell_size);
    mul_b <= select_operand(mul_b_sel, FP_THREE, inv_theta, cell_size);
    add_a <= select_operand(add_a_sel, center_x, center_y, center_z);
    add_b <= select_operand(add_b_sel, center_x, center_y, center_z);
    add_negate_q <= add_negate;
  end

  // PORT 5 REGISTER
  logic [31:0] read_next;
  logic [31:0] store_low;

  always_comb begin
    read_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_next = read_next | ({32{read_addr == 5'(i)}} & entry[i]);
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid) begin
      read_data <= read_next;
    end
    if (read_valid & read_high) begin
      store_low <= read_data;
    end
  end

  assign store_data = {read_data, store_low};

endmodule
