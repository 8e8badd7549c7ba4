// Reset pipelines and reset-done flags of the core and register domains.
module reset_ctrl
  import cre_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  output logic             core_rst_n_q,
  output logic [TILES-1:0] tile_rst_n,
  output logic             core_ready,
  output logic             core_ready_next,   // for the copies at the ports
  output logic             reg_rst_n_q,
  output logic             reg_ready,
  output logic             reg_ready_core     // register domain out of reset, on the core clock
);

  // CORE DOMAIN
  logic [1:0] core_stage;

  always_ff @(posedge core_clk) begin
    core_stage <= {core_stage[0], core_rst_n};
    core_rst_n_q <= core_stage[1];
  end

  // The tiles get their reset one cycle ahead of the top's own logic,
  // because a tile registers it once more inside and its outputs can still
  // change in that cycle. The top is in reset by then and drops them.
  always_ff @(posedge core_clk) begin
    tile_rst_n <= {TILES{core_stage[0]}};
  end

  // The flag falls on the first edge that samples the port low, because the
  // pipeline would let the ports run for three more cycles.
  assign core_ready_next = core_rst_n & core_stage[0] & core_stage[1] & core_rst_n_q;

  always_ff @(posedge core_clk) begin
    core_ready <= core_ready_next;
  end

  // REGISTER DOMAIN
  logic reg_stage;

  always_ff @(posedge reg_clk) begin
    reg_stage <= reg_rst_n;
    reg_rst_n_q <= reg_stage;
  end

  always_ff @(posedge reg_clk) begin
    reg_ready <= reg_rst_n & reg_stage & reg_rst_n_q;
  end

  // REGISTER DOMAIN ON THE CORE CLOCK
  synchronizer u_reg_ready_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n_q),
    .async_in (reg_ready),
    .sync_out (reg_ready_core)
  );

endmodule
