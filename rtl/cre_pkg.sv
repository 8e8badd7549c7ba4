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

  // TILE PIPELINE
  localparam int RESULT_SLOTS = 4;
  localparam int RATE_SUM_W = 24;
  localparam int REMAINING_W = 15;
  localparam int LANE_COST_W = 13;
  localparam int BYPASS_W = 6;
  localparam int SIDE_COST_W = 18;

  // Scan order of a square block of 2**log2_width positions a side: the
  // position {y, x} of scan index.
  function automatic logic [5:0] scan_position(input logic [1:0] log2_width,
                                                input logic [1:0] scan,
                                                input logic [5:0] index);
    int width;
    int count;
    logic [5:0] position;
    width = 1 << log2_width;
    count = 0;
    position = '0;
    if (scan == 2'd1) begin
      position = {3'(int'(index) / width), 3'(int'(index) % width)};
    end else if (scan == 2'd2) begin
      position = {3'(int'(index) % width), 3'(int'(index) / width)};
    end else begin
      for (int diagonal = 0; diagonal < 2 * width - 1; diagonal++) begin
        for (int x = 0; x <= diagonal; x++) begin
          if (x < width && diagonal - x < width) begin
            if (count == int'(index)) begin
              position = {3'(diagonal - x), 3'(x)};
            end
            count++;
          end
        end
      end
    end
    return position;
  endfunction

  // Positions of every scan, by log2 width, scan and index. Scan 3 is
  // taken as diagonal.
  typedef logic [3:0][3:0][63:0][5:0] scan_table_t;

  function automatic scan_table_t scan_table();
    scan_table_t table_out;
    for (int width = 0; width < 4; width++) begin
      for (int scan = 0; scan < 4; scan++) begin
        for (int index = 0; index < 64; index++) begin
          table_out[width][scan][index] = scan_position(2'(width), 2'(scan), 6'(index));
        end
      end
    end
    return table_out;
  endfunction

  localparam scan_table_t SCAN_TABLE = scan_table();

  // Token of one group through the read pipeline.
  typedef struct packed {
    logic       tu_start;    // first group of the TU, holds its last position
    logic       tu_end;      // group 0, the last one read
    logic       empty_tu;    // no coded group: result only
    logic       from_sram;   // else the group reads as zeros
    logic       buffer;
    logic [5:0] index;       // group scan index
    logic [2:0] group_x;
    logic [2:0] group_y;
    logic       right;       // coded flags of the right and lower groups
    logic       below;
    logic [5:0] empty_far;   // uncoded middle groups without a coded neighbour
    logic [5:0] empty_near;  // uncoded middle groups with one
    logic [1:0] log2_size;
    logic       chroma;
    logic [1:0] scan;
    logic       bank;
    logic       sdh;
    logic       ts_enable;
    logic       ts_flag;
  } token_t;

  // One coefficient after group analysis.
  typedef struct packed {
    logic                   sig_coded;
    logic                   sig_bin;
    logic [3:0]             sig_entry;   // entry of the group's significance states
    logic                   gt1_coded;
    logic                   gt1_bin;
    logic [1:0]             gt1_entry;   // greater1 counter
    logic                   gt2_coded;
    logic                   gt2_bin;
    logic                   sign_coded;
    logic                   rem_coded;
    logic [3:0]             rice_step;   // level above 3, 6, 12 and 24
    logic [REMAINING_W-1:0] magnitude;   // |level| - 1
    logic [1:0]             base_step;   // base level - 1
  } coeff_t;

  // Context states that one group needs in the lanes.
  typedef struct packed {
    logic [8:0][CTX_W-1:0] sig;
    logic [3:0][CTX_W-1:0] gt1;
    logic [CTX_W-1:0]      gt2;
  } group_states_t;

  // Bins of a group that are costed outside the lanes.
  typedef struct packed {
    logic       tu_start;
    logic       empty_tu;
    logic [1:0] log2_size;
    logic       chroma;
    logic       bank;
    logic       ts_coded;
    logic       ts_flag;
    logic       csbf_coded;
    logic       csbf_near;
    logic [5:0] empty_far;
    logic [5:0] empty_near;
    logic [4:0] last_x;      // after the swap of the vertical scan
    logic [4:0] last_y;
  } group_side_t;

  // One coefficient with its states, as a lane takes it.
  typedef struct packed {
    coeff_t           coeff;
    logic [CTX_W-1:0] sig_state;
    logic [CTX_W-1:0] gt1_state;
    logic [CTX_W-1:0] gt2_state;
  } lane_coeff_t;

endpackage
