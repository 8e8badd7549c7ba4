// Idle state of a tile, read at its ports and bound beside the unchanged benches.
module idle_tile_probe
  import cre_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       tu_valid,
  input logic       ctx_valid,
  input logic       ctx_bank,
  input logic [3:0] ctx_beat,
  input logic       res_valid,
  input logic       res_taken,
  input logic       rd_en_a,
  input logic       rd_en_b,
  input logic       buf_release_a,
  input logic       buf_release_b,
  input logic       bist_en,
  input logic       bist_cmp,
  input logic       bist_clear,
  output logic      idle
);

  // CONTEXT BANKS
  // A bank counts as loaded once every beat of its last load has been seen,
  // beat 0 first. The stores keep their states through a reset.
  logic [CTX_BEATS-1:0] beats_seen [2];
  logic [1:0]           loaded;

  initial begin
    beats_seen[0] = '0;
    beats_seen[1] = '0;
  end

  always @(posedge clk) begin
    if (ctx_valid) begin
      if (ctx_beat == 4'd0)
        beats_seen[ctx_bank] <= CTX_BEATS'(1);
      else if (int'(ctx_beat) < CTX_BEATS)
        beats_seen[ctx_bank][ctx_beat] <= 1'b1;
    end
  end

  assign loaded = {&beats_seen[1], &beats_seen[0]};

  // TUS HELD
  // A TU is held from its post until its buffer is released and its result
  // is taken.
  int buffers_held;
  int results_owed;

  initial begin
    buffers_held = 0;
    results_owed = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      buffers_held <= 0;
      results_owed <= 0;
    end else begin
      buffers_held <= buffers_held + int'(tu_valid) - int'(buf_release_a) - int'(buf_release_b);
      results_owed <= results_owed + int'(tu_valid) - int'(res_valid && res_taken);
    end
  end

  assign idle = rst_n && loaded == 2'b11 && buffers_held == 0 && results_owed == 0
                && !tu_valid && !ctx_valid && !res_valid && !res_taken && !rd_en_a && !rd_en_b
                && !buf_release_a && !buf_release_b && !bist_en && !bist_cmp && !bist_clear;

  idle_stretches #(.LEVEL("cre_tile")) u_stretches (
    .clk  (clk),
    .idle (idle)
  );

endmodule

bind cre_tile idle_tile_probe u_idle_probe (
  .clk           (core_clk),
  .rst_n         (rst_n),
  .tu_valid      (tu_valid),
  .ctx_valid     (ctx_valid),
  .ctx_bank      (ctx_bank),
  .ctx_beat      (ctx_beat),
  .res_valid     (res_valid),
  .res_taken     (res_taken),
  .rd_en_a       (rd_en_a),
  .rd_en_b       (rd_en_b),
  .buf_release_a (buf_release_a),
  .buf_release_b (buf_release_b),
  .bist_en       (bist_en),
  .bist_cmp      (bist_cmp),
  .bist_clear    (bist_clear),
  .idle          ()
);
