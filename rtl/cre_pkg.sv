// Shared constants and types of Dividend-CRE.
package cre_pkg;

  // LANE COUNT
  localparam int LANES = 4;

  // FORMATS
  localparam int LEVEL_W = 16;
  localparam int GROUP_W = 16 * LEVEL_W;
  localparam int TAG_W = 16;
  localparam int RATE_W = 32;
  localparam int RESULT_W = TAG_W + RATE_W;
  localparam int HEADER_W = 25;
  localparam int INFO_W = 32;
  localparam int CTX_W = 7;
  localparam int CTX_COUNT = 114;
  localparam int CTX_BEATS = 13;
  localparam int CTX_INFO_W = 5;
  localparam int TILES = 8;
  localparam int REG_ADDR_W = 8;

  // CONTEXT BASES
  localparam int CTX_LAST_X = 0;
  localparam int CTX_LAST_Y = 18;
  localparam int CTX_CSBF = 36;
  localparam int CTX_SIG = 40;
  localparam int CTX_GT1 = 82;
  localparam int CTX_GT2 = 106;
  localparam int CTX_TSKIP = 112;

  typedef struct packed {
    logic        ts_flag;
    logic        ts_enable;
    logic        sdh;
    logic        bank;
    logic [1:0]  scan;
    logic        chroma;
    logic [1:0]  log2_size;
    logic [15:0] tag;
  } tu_header_t;

  typedef struct packed {
    logic       last;
    logic [2:0] group_y;
    logic [2:0] group_x;
    tu_header_t header;
  } level_info_t;

endpackage
