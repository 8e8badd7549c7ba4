module scan_harness (
  input  logic [3:0] scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // The SRAM read data is unknown in test, as it is at the top.
  cre_tile u_tile (
    .core_clk      (1'b0),
    .scan_clk      (scan_clk[0]),
    .rst_n         (1'b1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rd_data_a     ('x),
    .rd_data_b     ('x),
    .rd_en_a       (),
    .rd_en_b       (),
    .rd_addr       (),
    .tu_valid      (1'b0),
    .tu_buf        (1'b0),
    .tu_header     ('0),
    .tu_mask       ('0),
    .buf_release_a (),
    .buf_release_b (),
    .ctx_valid     (1'b0),
    .ctx_bank      (1'b0),
    .ctx_beat      ('0),
    .ctx_data      ('0),
    .res_valid     (),
    .res_data      (),
    .res_bank      (),
    .res_taken     (1'b0),
    .bist_en       (1'b0),
    .bist_sel      (1'b0),
    .bist_cmp      (1'b0),
    .bist_pattern  (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     ()
  );

endmodule
