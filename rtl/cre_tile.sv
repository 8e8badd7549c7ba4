// One rate estimation tile of Dividend-CRE.
module cre_tile
  import cre_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  scan_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,
  input  logic [GROUP_W-1:0]    rd_data_a,
  input  logic [GROUP_W-1:0]    rd_data_b,
  output logic                  rd_en_a,
  output logic                  rd_en_b,
  output logic [5:0]            rd_addr,
  input  logic                  tu_valid,
  input  logic                  tu_buf,
  input  logic [HEADER_W-1:0]   tu_header,
  input  logic [63:0]           tu_mask,
  output logic                  buf_release_a,
  output logic                  buf_release_b,
  input  logic                  ctx_valid,
  input  logic                  ctx_bank,
  input  logic [3:0]            ctx_beat,
  input  logic [63:0]           ctx_data,
  output logic                  res_valid,
  output logic [RESULT_W-1:0]   res_data,
  output logic                  res_bank,
  input  logic                  res_taken,
  input  logic                  bist_en,
  input  logic                  bist_sel,
  input  logic                  bist_cmp,
  input  logic                  bist_pattern,
  input  logic                  bist_clear,
  output logic                  bist_fail
);

  logic                                 clk;
  logic                                 gated_clk;
  logic                                 reset_n;
  logic                                 post_seen;
  logic                                 taken_seen;
  logic [3:0]                           held;       // TUs from post to result taken
  logic [1:0][CTX_COUNT-1:0][CTX_W-1:0] contexts;

  logic                                 read_valid;
  token_t                               read_token;
  logic                                 register_valid;
  token_t                               register_token;
  logic [15:0][LEVEL_W-1:0]             register_levels;
  logic [15:0]                          register_nonzero;
  logic                                 register_take;

  logic                                 group_valid;
  logic                                 group_load;
  logic                                 group_done;
  logic                                 group_first_beat;
  logic                                 group_tu_end;
  logic [3:0]                           load_skip;
  coeff_t [15:0]                        group_coeff;
  group_states_t                        group_states;
  group_side_t                          group_side;
  logic                                 lanes_soon;

  logic                                 beat_valid;
  logic                                 beat_tu_start;
  logic                                 beat_tu_end;
  logic [LANES-1:0][LANE_COST_W-1:0]    lane_cost;
  logic [LANES-1:0][BYPASS_W-1:0]       lane_bypass;
  logic [SIDE_COST_W-1:0]               side_sum;

  logic                                 result_room;
  logic                                 result_claim;
  logic [TAG_W-1:0]                     result_tag;
  logic                                 result_bank;

  // Scan chains are stitched after placement. The ports are here so that
  // the RTL and the layout agree.
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // CLOCK AND RESET
  clock_mux u_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // TILE GATE
  // The registers that sample the tile's input pins stay on clk, and so does
  // the group analysis, whose registers are behind a gate of their own that
  // loads only a taken group. A second gate in series made them 30 ps later
  // than the contexts that feed them, which hold repair then padded. The rest
  // runs from the edge after a post is sampled while the tile holds a TU,
  // up to the edge after the last result is taken, which clears res_valid,
  // and while reset_n is low. The count is reset from the pin with the post
  // queue.
  // The tile's reset pin rises one edge before the arbiter leaves reset, so
  // a grant made at the arbiter's last edge before a reset reaches the tile
  // in its first cycle after it. That res_taken is dropped, or the count
  // would wrap and later shut the gate on a TU.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_seen <= 1'b0;
      taken_seen <= 1'b0;
      held <= '0;
    end else begin
      post_seen <= tu_valid;
      taken_seen <= res_taken && reset_n;
      held <= held + 4'(post_seen) - 4'(taken_seen);
    end
  end

  clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (!reset_n || post_seen || held != '0),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // CONTEXTS
  context_store u_context_store (
    .clk          (clk),
    .port_reset_n (rst_n),
    .scan_en      (scan_en),
    .ctx_valid    (ctx_valid),
    .ctx_bank     (ctx_bank),
    .ctx_beat     (ctx_beat),
    .ctx_data     (ctx_data),
    .states       (contexts)
  );

  // SEQUENCE AND READ
  scan_sequencer u_scan_sequencer (
    .clk           (gated_clk),
    .queue_clk     (clk),
    .reset_n       (reset_n),
    .port_reset_n  (rst_n),
    .tu_valid      (tu_valid),
    .tu_buf        (tu_buf),
    .tu_header     (tu_header),
    .tu_mask       (tu_mask),
    .rd_en_a       (rd_en_a),
    .rd_en_b       (rd_en_b),
    .rd_addr       (rd_addr),
    .buf_release_a (buf_release_a),
    .buf_release_b (buf_release_b),
    .register_busy (register_valid),
    .lanes_soon    (lanes_soon),
    .result_room   (result_room),
    .result_claim  (result_claim),
    .result_tag    (result_tag),
    .result_bank   (result_bank),
    .read_valid    (read_valid),
    .read_token    (read_token)
  );

  tile_read_port u_tile_read_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .rd_data_a     (rd_data_a),
    .rd_data_b     (rd_data_b),
    .read_valid    (read_valid),
    .read_token    (read_token),
    .group_valid   (register_valid),
    .group_token   (register_token),
    .group_levels  (register_levels),
    .group_nonzero (register_nonzero),
    .group_take    (register_take),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_cmp      (bist_cmp),
    .bist_pattern  (bist_pattern),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // GROUP ANALYSIS
  group_context u_group_context (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read_valid    (register_valid),
    .read_token    (register_token),
    .read_levels   (register_levels),
    .read_nonzero  (register_nonzero),
    .read_take     (register_take),
    .contexts      (contexts),
    .group_done    (group_done),
    .group_load    (group_load),
    .group_valid   (group_valid),
    .group_tu_end  (group_tu_end),
    .load_skip     (load_skip),
    .group_coeff   (group_coeff),
    .group_states  (group_states),
    .group_side    (group_side)
  );

  // LANES
  level_lanes u_level_lanes (
    .clk              (gated_clk),
    .reset_n          (reset_n),
    .group_valid      (group_valid),
    .group_load       (group_load),
    .group_tu_start   (group_side.tu_start),
    .group_tu_end     (group_tu_end),
    .load_skip        (load_skip),
    .group_coeff      (group_coeff),
    .group_states     (group_states),
    .group_done       (group_done),
    .group_first_beat (group_first_beat),
    .lanes_soon       (lanes_soon),
    .beat_valid       (beat_valid),
    .beat_tu_start    (beat_tu_start),
    .beat_tu_end      (beat_tu_end),
    .lane_cost        (lane_cost),
    .lane_bypass      (lane_bypass)
  );

  side_cost u_side_cost (
    .clk      (gated_clk),
    .reset_n  (reset_n),
    .sample   (group_first_beat),
    .side     (group_side),
    .contexts (contexts),
    .side_sum (side_sum)
  );

  // RATE
  rate_accumulator u_rate_accumulator (
    .clk           (gated_clk),
    .reset_n       (reset_n),
    .beat_valid    (beat_valid),
    .beat_tu_start (beat_tu_start),
    .beat_tu_end   (beat_tu_end),
    .lane_cost     (lane_cost),
    .lane_bypass   (lane_bypass),
    .side_sum      (side_sum),
    .result_claim  (result_claim),
    .result_tag    (result_tag),
    .result_bank   (result_bank),
    .result_room   (result_room),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_bank      (res_bank),
    .res_taken     (res_taken)
  );

endmodule
