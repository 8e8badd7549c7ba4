module scan_harness (
  input  logic [3:0]  scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [71:0] scan_in,
  output logic [71:0] scan_out
);

  // The level ports present a beat only for the clock gate checks, so that
  // the beat gates' enables can be loaded either way.
  logic level_valid;

  initial level_valid = $test$plusargs("level_valid");

  cre_top u_top (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .reg_clk    (1'b0),
    .reg_rst_n  (1'b1),
    .lvl0_valid (level_valid),
    .lvl0_ready (),
    .lvl0_data  ('0),
    .lvl0_info  ('0),
    .lvl1_valid (level_valid),
    .lvl1_ready (),
    .lvl1_data  ('0),
    .lvl1_info  ('0),
    .ctx_valid  (1'b0),
    .ctx_ready  (),
    .ctx_data   ('0),
    .ctx_info   ('0),
    .rate_valid (),
    .rate_ready (1'b0),
    .rate_data  (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk0  (scan_clk[0]),
    .scan_clk1  (scan_clk[1]),
    .scan_clk2  (scan_clk[2]),
    .scan_clk3  (scan_clk[3]),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
