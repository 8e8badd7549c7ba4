// Buffer SRAM with its owner select and a clock that runs only for an access.
module sram_bank
  import cre_pkg::*;
(
  input  logic               clk,
  input  logic               test_mode,

  // WRITE BUS (fill or BIST)
  input  logic               bus_select,
  input  logic               bus_write,
  input  logic [5:0]         bus_addr,
  input  logic [GROUP_W-1:0] bus_data,

  // TILE READ
  input  logic               read_enable,
  input  logic [5:0]         read_addr,
  output logic [GROUP_W-1:0] read_data
);

  logic access;
  logic sram_clk;

  assign access = bus_select | read_enable;

  // CLOCK
  // The SRAM's view charges every edge, so only an edge with an access
  // passes. The gate ignores scan_en, so that the SRAM never clocks in shift
  // or capture and no unknown read data reaches a chain.
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access & !test_mode),
    .scan_en   (1'b0),
    .gated_clk (sram_clk)
  );

  // SRAM
  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (bus_select ? bus_addr : read_addr),
    .we_in   (bus_select & bus_write),
    .wd_in   (bus_data),
    .clk     (sram_clk),
    .ce_in   (access)
  );

endmodule
