// Dividend-CRE top level.
module cre_top
  import cre_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  // LEVEL INPUTS
  input  logic                  lvl0_valid,
  output logic                  lvl0_ready,
  input  logic [GROUP_W-1:0]    lvl0_data,
  input  logic [INFO_W-1:0]     lvl0_info,
  input  logic                  lvl1_valid,
  output logic                  lvl1_ready,
  input  logic [GROUP_W-1:0]    lvl1_data,
  input  logic [INFO_W-1:0]     lvl1_info,

  // CONTEXT LOAD
  input  logic                  ctx_valid,
  output logic                  ctx_ready,
  input  logic [63:0]           ctx_data,
  input  logic [CTX_INFO_W-1:0] ctx_info,

  // RATE OUTPUT
  output logic                  rate_valid,
  input  logic                  rate_ready,
  output logic [RESULT_W-1:0]   rate_data,

  // REGISTER PORT
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // TEST
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  scan_clk0,
  input  logic                  scan_clk1,
  input  logic                  scan_clk2,
  input  logic                  scan_clk3,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]           scan_in,   // chains 0 to 7 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]           scan_out
);

  // CLOCKS
  logic clk;
  logic reg_domain_clk;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk0),
    .test_mode (test_mode),
    .clk       (clk)
  );

  clock_mux u_reg_clock_mux (
    .func_clk  (reg_clk),
    .test_clk  (scan_clk0),
    .test_mode (test_mode),
    .clk       (reg_domain_clk)
  );

  // Stagger groups: tiles 0 and 6, 1 and 7, 2 and 4, 3 and 5.
  logic [TILES-1:0] tile_scan_clk;

  assign tile_scan_clk = {scan_clk1, scan_clk0, scan_clk3, scan_clk2,
                          scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  // RESETS
  logic             rst_n;
  logic [TILES-1:0] tile_rst_n;
  logic             core_ready;
  logic             core_ready_next;
  logic             reg_rst_n_q;
  logic             reg_ready;
  logic             reg_ready_core;

  reset_ctrl u_reset_ctrl (
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .reg_clk         (reg_domain_clk),
    .reg_rst_n       (reg_rst_n),
    .core_rst_n_q    (rst_n),
    .tile_rst_n      (tile_rst_n),
    .core_ready      (core_ready),
    .core_ready_next (core_ready_next),
    .reg_rst_n_q     (reg_rst_n_q),
    .reg_ready       (reg_ready),
    .reg_ready_core  (reg_ready_core)
  );

  // LEVEL INPUTS
  logic                 lvl_valid [2];
  logic                 lvl_ready [2];
  logic [GROUP_W-1:0]   lvl_data [2];
  logic [INFO_W-1:0]    lvl_info [2];

  assign lvl_valid[0] = lvl0_valid;
  assign lvl_valid[1] = lvl1_valid;
  assign lvl_data[0] = lvl0_data;
  assign lvl_data[1] = lvl1_data;
  assign lvl_info[0] = lvl0_info;
  assign lvl_info[1] = lvl1_info;
  assign lvl0_ready = lvl_ready[0];
  assign lvl1_ready = lvl_ready[1];

  logic [1:0]           bank_hold_next;
  logic                 bist_hold_next;
  logic [1:0]           buffer_free_next;
  logic [1:0]           row_idle;
  logic [1:0]           first_taken;
  logic [1:0]           in_tu;
  logic [1:0]           beat_valid;
  logic [1:0]           beat_first;
  logic [1:0]           beat_last;
  logic [1:0]           beat_keep;
  logic [1:0]           beat_nonzero;
  logic [5:0]           beat_addr [2];
  logic [GROUP_W-1:0]   beat_data [2];
  tu_header_t           beat_header [2];
  logic [1:0]           range_error;
  logic [1:0]           header_error;
  logic [4:0]           error_clear;

  // WRITE BUSES AND SLICES
  logic [3:0]           bus_beat_tile [2];
  logic [3:0]           bus_sram_tile [2];
  logic [1:0]           bus_first [2];
  logic [1:0]           bus_last [2];
  logic [1:0]           bus_keep [2];
  logic [1:0]           bus_nonzero [2];
  logic [1:0]           bus_write [2];
  logic [1:0]           bus_buf [2];
  logic [5:0]           bus_addr [2][2];
  logic [GROUP_W-1:0]   bus_data [2][2];
  tu_header_t           bus_header [2][2];
  logic [1:0]           slice_released [TILES];
  logic [7:0]           slice_groups_left [TILES];

  // BIST
  logic                 bist_grant;
  logic                 bist_done;
  logic [15:0]          bist_fail_mask;
  logic                 bist_op;
  logic                 bist_op_write;
  logic                 bist_op_buf;
  logic [5:0]           bist_op_addr;
  logic                 bist_op_data;
  logic                 bist_en;
  logic                 bist_sel;
  logic                 bist_cmp;
  logic                 bist_pattern;
  logic                 bist_clear;
  logic [TILES-1:0]     bist_fail;
  logic                 start_request_core;

  for (genvar r = 0; r < 2; r++) begin : row
    logic [1:0] released [4];
    logic [7:0] groups_left [4];

    for (genvar k = 0; k < 4; k++) begin : slice_view
      assign released[k] = slice_released[4 * r + k];
      assign groups_left[k] = slice_groups_left[4 * r + k];
    end

    level_input u_level_input (
      .clk              (clk),
      .scan_en          (scan_en),
      .rst_n            (rst_n),
      .core_ready_next  (core_ready_next),
      .lvl_valid        (lvl_valid[r]),
      .lvl_ready        (lvl_ready[r]),
      .lvl_data         (lvl_data[r]),
      .lvl_info         (lvl_info[r]),
      .buffer_free_next (buffer_free_next[r]),
      .bank_hold_next   (bank_hold_next),
      .bist_hold_next   (bist_hold_next),
      .first_taken      (first_taken[r]),
      .in_tu            (in_tu[r]),
      .beat_valid       (beat_valid[r]),
      .beat_first       (beat_first[r]),
      .beat_last        (beat_last[r]),
      .beat_keep        (beat_keep[r]),
      .beat_nonzero     (beat_nonzero[r]),
      .beat_addr        (beat_addr[r]),
      .beat_data        (beat_data[r]),
      .beat_header      (beat_header[r]),
      .error_clear      ({error_clear[2 + r], error_clear[r]}),
      .range_error      (range_error[r]),
      .header_error     (header_error[r])
    );

    dispatcher u_dispatcher (
      .clk              (clk),
      .scan_en          (scan_en),
      .rst_n            (rst_n),
      .first_taken      (first_taken[r]),
      .beat_valid       (beat_valid[r]),
      .beat_first       (beat_first[r]),
      .beat_last        (beat_last[r]),
      .beat_keep        (beat_keep[r]),
      .beat_nonzero     (beat_nonzero[r]),
      .beat_addr        (beat_addr[r]),
      .beat_data        (beat_data[r]),
      .beat_header      (beat_header[r]),
      .buffer_free_next (buffer_free_next[r]),
      .row_idle         (row_idle[r]),
      .released         (released),
      .groups_left      (groups_left),
      .bist_grant       (bist_grant),
      .bist_op          (bist_op),
      .bist_write       (bist_op_write),
      .bist_buf         (bist_op_buf),
      .bist_addr        (bist_op_addr),
      .bist_data        (bist_op_data),
      .bus_beat_tile    (bus_beat_tile[r]),
      .bus_sram_tile    (bus_sram_tile[r]),
      .bus_first        (bus_first[r]),
      .bus_last         (bus_last[r]),
      .bus_keep         (bus_keep[r]),
      .bus_nonzero      (bus_nonzero[r]),
      .bus_write        (bus_write[r]),
      .bus_buf          (bus_buf[r]),
      .bus_addr         (bus_addr[r]),
      .bus_data         (bus_data[r]),
      .bus_header       (bus_header[r])
    );
  end

  // CONTEXT LOAD
  logic                 taken_valid;
  logic                 taken_bank;
  logic                 context_error;
  logic                 bc_valid;
  logic                 bc_bank;
  logic [3:0]           bc_beat;
  logic [63:0]          bc_data;

  context_loader u_context_loader (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_ready_next (core_ready_next),
    .bist_hold_next  (bist_hold_next),
    .ctx_valid       (ctx_valid),
    .ctx_ready       (ctx_ready),
    .ctx_data        (ctx_data),
    .ctx_info        (ctx_info),
    .accept_valid    (beat_valid & beat_first),
    .accept_bank     ({beat_header[1].bank, beat_header[0].bank}),
    .taken_valid     (taken_valid),
    .taken_bank      (taken_bank),
    .bank_hold_next  (bank_hold_next),
    .error_clear     (error_clear[4]),
    .context_error   (context_error),
    .bc_valid        (bc_valid),
    .bc_bank         (bc_bank),
    .bc_beat         (bc_beat),
    .bc_data         (bc_data)
  );

  // TILES
  logic [TILES-1:0]     res_valid;
  logic [RESULT_W-1:0]  res_data [TILES];
  logic [TILES-1:0]     res_bank;
  logic [TILES-1:0]     res_taken;

  for (genvar t = 0; t < TILES; t++) begin : tile
    localparam int R = t / 4;
    localparam int K = t % 4;
    localparam int C = K / 2;   // write-bus copy of the tile's half of the row

    logic               sram_select_a;
    logic               sram_select_b;
    logic               rd_en_a;
    logic               rd_en_b;
    logic [5:0]         rd_addr;
    logic [GROUP_W-1:0] rd_data_a;
    logic [GROUP_W-1:0] rd_data_b;
    logic               tu_valid;
    logic               tu_buf;
    tu_header_t         tu_header;
    logic [63:0]        tu_mask;
    logic               buf_release_a;
    logic               buf_release_b;

    // The slice is held in reset while either reset is low. Its tile's post
    // queue leaves reset one cycle before the top's own logic, and a post
    // made before the reset must not reach it in that cycle.
    logic slice_rst_n;

    assign slice_rst_n = rst_n & tile_rst_n[t];

    buffer_slice u_slice (
      .clk           (clk),
      .rst_n         (slice_rst_n),
      .beat_here     (bus_beat_tile[R][K]),
      .sram_here     (bus_sram_tile[R][K]),
      .bus_first     (bus_first[R][C]),
      .bus_last      (bus_last[R][C]),
      .bus_keep      (bus_keep[R][C]),
      .bus_nonzero   (bus_nonzero[R][C]),
      .bus_addr      (bus_addr[R][C]),
      .bus_buf       (bus_buf[R][C]),
      .bus_header    (bus_header[R][C]),
      .sram_select_a (sram_select_a),
      .sram_select_b (sram_select_b),
      .released      (slice_released[t]),
      .tu_valid      (tu_valid),
      .tu_buf        (tu_buf),
      .tu_header     (tu_header),
      .tu_mask       (tu_mask),
      .buf_release_a (buf_release_a),
      .buf_release_b (buf_release_b),
      .rd_en_a       (rd_en_a),
      .rd_en_b       (rd_en_b),
      .groups_left   (slice_groups_left[t])
    );

    sram_bank u_sram_a (
      .clk         (clk),
      .test_mode   (test_mode),
      .bus_select  (sram_select_a),
      .bus_write   (bus_write[R][C]),
      .bus_addr    (bus_addr[R][C]),
      .bus_data    (bus_data[R][C]),
      .read_enable (rd_en_a),
      .read_addr   (rd_addr),
      .read_data   (rd_data_a)
    );

    sram_bank u_sram_b (
      .clk         (clk),
      .test_mode   (test_mode),
      .bus_select  (sram_select_b),
      .bus_write   (bus_write[R][C]),
      .bus_addr    (bus_addr[R][C]),
      .bus_data    (bus_data[R][C]),
      .read_enable (rd_en_b),
      .read_addr   (rd_addr),
      .read_data   (rd_data_b)
    );

    cre_tile u_tile (
      .core_clk      (core_clk),
      .scan_clk      (tile_scan_clk[t]),
      .rst_n         (tile_rst_n[t]),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in[8 + 8 * t +: 8]),
      .scan_out      (scan_out[8 + 8 * t +: 8]),
      .rd_data_a     (rd_data_a),
      .rd_data_b     (rd_data_b),
      .rd_en_a       (rd_en_a),
      .rd_en_b       (rd_en_b),
      .rd_addr       (rd_addr),
      .tu_valid      (tu_valid),
      .tu_buf        (tu_buf),
      .tu_header     (tu_header),
      .tu_mask       (tu_mask),
      .buf_release_a (buf_release_a),
      .buf_release_b (buf_release_b),
      .ctx_valid     (bc_valid),
      .ctx_bank      (bc_bank),
      .ctx_beat      (bc_beat),
      .ctx_data      (bc_data),
      .res_valid     (res_valid[t]),
      .res_data      (res_data[t]),
      .res_bank      (res_bank[t]),
      .res_taken     (res_taken[t]),
      .bist_en       (bist_en),
      .bist_sel      (bist_sel),
      .bist_cmp      (bist_cmp),
      .bist_pattern  (bist_pattern),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[t])
    );

    // PROTOCOL CHECKS
    // A buffer is filled only after the tile has released it, which also
    // keeps the posts outstanding at a tile to one a buffer. The checks wait
    // for the port reset too, because the pipelined reset starts unknown.
    logic       allocate;
    logic [1:0] held;

    assign allocate = bus_beat_tile[R][K] & bus_first[R][C];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= 2'b00;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (allocate && bus_buf[R][C] == b[0]) begin
            held[b] <= 1'b1;
          end else if (b == 0 ? buf_release_a : buf_release_b) begin
            held[b] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst_n && rst_n) begin
        assert (!(allocate && held[bus_buf[R][C]]));
        assert (!(tu_valid && !held[tu_buf]));
        assert (!(buf_release_a && !held[0]));
        assert (!(buf_release_b && !held[1]));
        assert (!(sram_select_a && rd_en_a));
        assert (!(sram_select_b && rd_en_b));
        assert (!(bist_grant && (rd_en_a || rd_en_b)));
        assert (!((rd_en_a || rd_en_b) && slice_groups_left[t] == 8'd0));
      end
    end
  end

  // The flow stitches the top's own chains.
  assign scan_out[7:0] = 8'd0;

  // RATE OUTPUT
  rate_output u_rate_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_ready_next (core_ready_next),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_bank        (res_bank),
    .res_taken       (res_taken),
    .taken_valid     (taken_valid),
    .taken_bank      (taken_bank),
    .rate_valid      (rate_valid),
    .rate_ready      (rate_ready),
    .rate_data       (rate_data)
  );

  // BIST
  mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_request  (start_request_core),
    .drained        ((row_idle == 2'b11) && (in_tu == 2'b00)),
    .bist_hold_next (bist_hold_next),
    .grant          (bist_grant),
    .done           (bist_done),
    .fail_mask      (bist_fail_mask),
    .op_valid       (bist_op),
    .op_write       (bist_op_write),
    .op_buf         (bist_op_buf),
    .op_addr        (bist_op_addr),
    .op_data        (bist_op_data),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_cmp       (bist_cmp),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // REGISTER PORT
  logic        start_request;
  logic        busy_sync;
  logic        done_sync;
  logic        done_held;
  logic        core_ready_sync;
  logic [4:0]  error_sync;
  logic [15:0] mask_held;
  logic        clear_request;
  logic [4:0]  clear_mask;

  reg_bridge u_reg_bridge (
    .core_clk           (clk),
    .core_rst_n         (rst_n),
    .reg_clk            (reg_domain_clk),
    .reg_rst_n          (reg_rst_n_q),
    .reg_ready_core     (reg_ready_core),
    .start_request      (start_request),
    .start_request_core (start_request_core),
    .clear_request      (clear_request),
    .clear_mask         (clear_mask),
    .error_clear        (error_clear),
    .busy               (bist_grant),
    .done               (bist_done),
    .core_ready         (core_ready),
    .errors             ({context_error, header_error, range_error}),
    .fail_mask          (bist_fail_mask),
    .busy_sync          (busy_sync),
    .done_sync          (done_sync),
    .done_held          (done_held),
    .core_ready_sync    (core_ready_sync),
    .error_sync         (error_sync),
    .mask_held          (mask_held)
  );

  reg_port u_reg_port (
    .clk           (reg_domain_clk),
    .rst_n         (reg_rst_n_q),
    .reg_ready     (reg_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .busy          (busy_sync),
    .done_sync     (done_sync),
    .done          (done_held),
    .core_ready    (core_ready_sync),
    .errors        (error_sync),
    .fail_mask     (mask_held),
    .start_request (start_request),
    .clear_request (clear_request),
    .clear_mask    (clear_mask)
  );

endmodule
