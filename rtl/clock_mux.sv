// Clock select at the tile's clock root.
module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  assign clk = test_mode ? test_clk : func_clk;

endmodule
