// Idle state of the top, bound beside the unchanged top bench with the tile probe.
module idle_top_probe
  import cre_pkg::*;
(
  input logic             clk,
  input logic             core_rst_n,
  input logic             rst_n,
  input logic             lvl0_valid,
  input logic             lvl1_valid,
  input logic             ctx_valid,
  input logic             rate_valid,
  input logic [1:0]       in_tu,
  input logic [1:0]       beat_valid,
  input logic [1:0]       row_idle,
  input logic [3:0]       bus_beat_tile [2],
  input logic             bc_valid,
  input logic [TILES-1:0] res_valid,
  input logic [TILES-1:0] tiles_idle,
  input logic             start_request_core,
  input logic             bist_grant,
  input logic             bist_op,
  input logic             bist_en,
  output logic            idle
);

  assign idle = core_rst_n && rst_n && &tiles_idle
                && !lvl0_valid && !lvl1_valid && in_tu == 2'b00 && beat_valid == 2'b00
                && row_idle == 2'b11 && bus_beat_tile[0] == 4'd0 && bus_beat_tile[1] == 4'd0
                && !ctx_valid && !bc_valid && res_valid == '0 && !rate_valid
                && !start_request_core && !bist_grant && !bist_op && !bist_en;

  idle_stretches #(.LEVEL("cre_top")) u_stretches (
    .clk  (clk),
    .idle (idle)
  );

endmodule

bind cre_top idle_top_probe u_idle_probe (
  .clk                (core_clk),
  .core_rst_n         (core_rst_n),
  .rst_n              (rst_n),
  .lvl0_valid         (lvl0_valid),
  .lvl1_valid         (lvl1_valid),
  .ctx_valid          (ctx_valid),
  .rate_valid         (rate_valid),
  .in_tu              (in_tu),
  .beat_valid         (beat_valid),
  .row_idle           (row_idle),
  .bus_beat_tile      (bus_beat_tile),
  .bc_valid           (bc_valid),
  .res_valid          (res_valid),
  .tiles_idle         ({tile[7].u_tile.u_idle_probe.idle, tile[6].u_tile.u_idle_probe.idle,
                        tile[5].u_tile.u_idle_probe.idle, tile[4].u_tile.u_idle_probe.idle,
                        tile[3].u_tile.u_idle_probe.idle, tile[2].u_tile.u_idle_probe.idle,
                        tile[1].u_tile.u_idle_probe.idle, tile[0].u_tile.u_idle_probe.idle}),
  .start_request_core (start_request_core),
  .bist_grant         (bist_grant),
  .bist_op            (bist_op),
  .bist_en            (bist_en),
  .idle               ()
);
