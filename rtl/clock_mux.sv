// Clock select at a clock root, from kit cells so that each clock enters one pin.
module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  // test_mode changes only while both clocks are stopped, so the select needs
  // no consensus term. Synthesis added one, and each clock then entered the
  // gate on two pins with different delays: the timer took the early arrival
  // through one and the late through the other, which no reconvergence credit
  // removes from a port budget (20 ps at FF in function, 41 ps in test).
  logic func_mode;

  INVx2_ASAP7_75t_R u_mode (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (func_clk),
    .A2 (func_mode),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
