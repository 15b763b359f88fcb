// Sizes and field positions shared by the tile and the top.
package upb_pkg;

  // SIZING
  localparam int TILES = 12;

  // SLOTS AND BLOCKS
  localparam int SLOT_W = 9;
  localparam int ENTRY_W = 8;
  localparam int ENTRIES = 256;
  localparam int BLOCKS = 64;
  localparam int BLOCK_W = 6;
  localparam int LEVEL_W = 8;
  localparam int COUNT_W = 4;

  // DESCRIPTOR FIELDS (nd_tdata)
  localparam int D_CENTER_LSB = 0;
  localparam int D_FIRST_LSB = 96;
  localparam int D_COUNT_LSB = 105;
  localparam int D_LEVEL_LSB = 109;
  localparam int D_LEAF_BIT = 117;
  localparam int D_ROOT_BIT = 118;
  localparam int D_PARENT_LSB = 119;

  // TILE DISPATCH WORD (dsp_node)
  localparam int NODE_W = 127;
  localparam int N_CENTER_LSB = 0;
  localparam int N_FIRST_LSB = 96;
  localparam int N_COUNT_LSB = 105;
  localparam int N_LEVEL_LSB = 109;
  localparam int N_LEAF_BIT = 117;
  localparam int N_SLOT_LSB = 118;

  // MEMORY PORTS
  localparam int ADDR_W = 13;
  localparam int TAG_W = 4;
  localparam int XBAR_DEPTH = 4;
  localparam int REQUESTERS = TILES + 2;
  localparam int PACKER_PORT = TILES;
  localparam int INGRESS_PORT = TILES + 1;
  localparam int RECORD_WORDS = 5;
  localparam int TARGETS = 2 * RECORD_WORDS + 2;

  // REGISTER OFFSETS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_INV_THETA = 8'h08;
  localparam logic [7:0] REG_ROOT_SIZE = 8'h0C;
  localparam logic [7:0] REG_TILE_MASK = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h14;
  localparam logic [7:0] REG_ERRORS = 8'h18;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h1C;
  localparam logic [7:0] REG_RESULTS = 8'h20;
  localparam logic [7:0] REG_PARTICLES = 8'h24;
  localparam logic [31:0] BLOCK_ID = 32'h5550_4201;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  // ERROR BITS
  localparam int ERR_COUNT_MISMATCH = 0;
  localparam int ERR_SLOT_REUSE = 1;
  localparam int ERR_GROUP_MISMATCH = 2;
  localparam int ERR_ND_NO_CREDIT = 3;
  localparam int ERR_PT_NO_CREDIT = 4;
  localparam int ERR_ROOT_DONE = 5;
  localparam int ERRORS_W = 6;

  // RESET
  localparam int RESET_MIN_CYCLES = 16;
  localparam int SYNC_STAGES = 3;

endpackage
