// AXI4-Lite port, register view and interrupt in the cfg_clk domain.
module upb_cfg_regs
  import upb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // AXI4-LITE
  input  logic                axil_awvalid,
  output logic                axil_awready,
  input  logic [7:0]          axil_awaddr,
  input  logic                axil_wvalid,
  output logic                axil_wready,
  input  logic [31:0]         axil_wdata,
  input  logic [3:0]          axil_wstrb,
  output logic                axil_bvalid,
  input  logic                axil_bready,
  output logic [1:0]          axil_bresp,
  input  logic                axil_arvalid,
  output logic                axil_arready,
  input  logic [7:0]          axil_araddr,
  output logic                axil_rvalid,
  input  logic                axil_rready,
  output logic [31:0]         axil_rdata,
  output logic [1:0]          axil_rresp,
  output logic                irq,

  // REGISTER VIEW
  output logic                view_ctrl_enable,
  output logic [31:0]         view_inv_theta,
  output logic [31:0]         view_root_size,
  output logic [TILES-1:0]    view_tile_mask,
  output logic                view_valid,
  output logic [ERRORS_W-1:0] errors_clear,

  // CORE COPY AND STATUS
  input  logic                core_enable,
  input  logic [31:0]         core_inv_theta,
  input  logic [31:0]         core_root_size,
  input  logic [TILES-1:0]    core_tile_mask,
  input  logic [ERRORS_W-1:0] errors,
  input  logic [31:0]         results,
  input  logic [31:0]         particles,
  input  logic                status_idle,
  input  logic [7:0]          status_busy_tiles
);

  // Responses are OKAY (0) or SLVERR (2), so only bit 1 is stored.
  logic write_error;
  logic read_error;

  assign axil_bresp = {write_error, 1'b0};
  assign axil_rresp = {read_error, 1'b0};

  function automatic logic mapped(input logic [7:0] address);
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

  // WRITE CHANNEL
  // The ready outputs come from flops, so they rise one cycle after both valids are seen and
  // take address and data in the same edge.
  logic        write_ready;
  logic        write_pending;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_mapped;

  assign axil_awready = write_ready;
  assign axil_wready = write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      write_ready <= view_valid && axil_awvalid && axil_wvalid && !write_ready && !write_pending
                     && !axil_bvalid;
      write_pending <= write_ready && axil_awvalid && axil_wvalid;
      if (write_pending) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_ready) begin
      write_address <= axil_awaddr;
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error <= 1'b0;
    end else if (write_pending) begin
      write_error <= !write_mapped;
    end
  end

  assign write_mapped = mapped(write_address);

  // REGISTER VIEW
  logic [ERRORS_W-1:0] irq_enable;

  // After a cfg reset the view reloads from the core copy once, and only then may the core copy
  // it again, so a reset of this domain alone never changes the configuration in force.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_valid <= 1'b0;
      view_ctrl_enable <= 1'b0;
      view_inv_theta <= FP_ONE;
      view_root_size <= FP_ONE;
      view_tile_mask <= '1;
      irq_enable <= '0;
      errors_clear <= '0;
    end else if (!view_valid) begin
      view_valid <= 1'b1;
      view_ctrl_enable <= core_enable;
      view_inv_theta <= core_inv_theta;
      view_root_size <= core_root_size;
      view_tile_mask <= core_tile_mask;
    end else begin
      errors_clear <= '0;
      if (write_pending && write_mapped) begin
        case (write_address)
          REG_CTRL: begin
            if (write_strobe[0]) begin
              view_ctrl_enable <= write_data[0];
            end
          end
          REG_INV_THETA: view_inv_theta <= merge(view_inv_theta, write_data, write_strobe);
          REG_ROOT_SIZE: view_root_size <= merge(view_root_size, write_data, write_strobe);
          REG_TILE_MASK: view_tile_mask <= TILES'(merge(32'(view_tile_mask), write_data, write_strobe));
          REG_ERRORS: begin
            if (write_strobe[0]) begin
              errors_clear <= write_data[ERRORS_W-1:0];
            end
          end
          REG_IRQ_ENABLE: begin
            if (write_strobe[0]) begin
              irq_enable <= write_data[ERRORS_W-1:0];
            end
          end
          default: ;
        endcase
      end
    end
  end

  // READ CHANNEL
  // A read waits while a write is pending, so a write taken in the same cycle is seen first.
  logic        read_pending;
  logic [7:0]  read_address;
  logic        read_now;
  logic [31:0] read_value;

  assign read_now = read_pending && !write_pending;

  always_comb begin
    read_value = '0;
    case (read_address)
      REG_ID:         read_value = BLOCK_ID;
      REG_CTRL:       read_value = 32'(view_ctrl_enable);
      REG_INV_THETA:  read_value = view_inv_theta;
      REG_ROOT_SIZE:  read_value = view_root_size;
      REG_TILE_MASK:  read_value = 32'(view_tile_mask);
      REG_STATUS:     read_value = {16'b0, status_busy_tiles, 6'b0, core_enable, status_idle};
      REG_ERRORS:     read_value = 32'(errors);
      REG_IRQ_ENABLE: read_value = 32'(irq_enable);
      REG_RESULTS:    read_value = results;
      REG_PARTICLES:  read_value = particles;
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_arready <= 1'b0;
      read_pending <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      axil_arready <= view_valid && axil_arvalid && !axil_arready && !read_pending && !axil_rvalid;
      if (axil_arready && axil_arvalid) begin
        read_pending <= 1'b1;
      end else if (read_now) begin
        read_pending <= 1'b0;
      end
      if (read_now) begin
        axil_rvalid <= 1'b1;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axil_arready) begin
      read_address <= axil_araddr;
    end
    if (read_now) begin
      axil_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
    end else if (read_now) begin
      read_error <= !mapped(read_address);
    end
  end

  // INTERRUPT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(errors & irq_enable);
    end
  end

endmodule
