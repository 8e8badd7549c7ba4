// Read select, read register and memory test compare of the tile.
module tile_read_port
  import cre_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [GROUP_W-1:0]           rd_data_a,
  input  logic [GROUP_W-1:0]           rd_data_b,
  input  logic                         read_valid,
  input  token_t                       read_token,
  output logic                         group_valid,
  output token_t                       group_token,
  output logic [15:0][LEVEL_W-1:0]     group_levels,
  output logic [15:0]                  group_nonzero,
  input  logic                         group_take,
  input  logic                         bist_en,
  input  logic                         bist_sel,
  input  logic                         bist_cmp,
  input  logic                         bist_pattern,
  input  logic                         bist_clear,
  output logic                         bist_fail
);

  logic [GROUP_W-1:0] sram_word;
  logic [GROUP_W-1:0] scan_word;
  logic [GROUP_W-1:0] select_word;
  logic [GROUP_W-1:0] read_word;
  logic [15:0]        scan_nonzero;
  logic               load;
  logic               read_clk;
  logic               test_owned;
  logic               test_select;
  logic               compare;
  logic               expected;
  logic               clear;
  logic               mismatch;

  // READ SELECT
  // In memory test the word is kept in raster order, since every bit is
  // compared with the same pattern bit.
  assign sram_word = read_token.buffer ? rd_data_b : rd_data_a;

  always_comb begin
    logic [1:0] x;
    logic [1:0] y;
    scan_word = '0;
    for (int k = 0; k < 16; k++) begin
      x = SCAN_TABLE[2][read_token.scan][k][1:0];
      y = SCAN_TABLE[2][read_token.scan][k][4:3];
      scan_word[LEVEL_W*k +: LEVEL_W] = sram_word[LEVEL_W*(4*int'(y) + int'(x)) +: LEVEL_W];
    end
    if (!read_token.from_sram) begin
      scan_word = '0;
    end
  end

  // The nonzero flags are found ahead of the register, since they start the
  // longest path of the group analysis.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      scan_nonzero[k] = scan_word[LEVEL_W*k +: LEVEL_W] != '0;
    end
  end

  assign select_word = test_owned ? (test_select ? rd_data_b : rd_data_a) : scan_word;

  // READ REGISTER
  assign load = !test_mode && (read_valid || test_owned);

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= select_word;
    group_nonzero <= scan_nonzero;
  end

  assign group_levels = read_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= read_valid || (group_valid && !group_take);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      group_token <= read_token;
    end
  end

  // MEMORY TEST COMPARE
  // The memory test owns the read port from the cycle after bist_en rises,
  // since the select drives every bit of the read register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_owned <= 1'b0;
      compare <= 1'b0;
      clear <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      test_owned <= bist_en;
      compare <= bist_cmp;
      clear <= bist_clear;
      bist_fail <= (bist_fail && !clear) || (compare && mismatch);
    end
  end

  always_ff @(posedge clk) begin
    test_select <= bist_sel;
    expected <= bist_pattern;
  end

  assign mismatch = |(read_word ^ {GROUP_W{expected}});

endmodule
