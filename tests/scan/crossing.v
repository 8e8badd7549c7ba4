module crossing (scan_clk0,
    scan_clk1,
    scan_en,
    scan_in,
    scan_out);
 input scan_clk0;
 input scan_clk1;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire q3;

 SDFHx1_ASAP7_75t_R first (.CLK(scan_clk0),
    .QN(q0),
    .D(q3),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R second (.CLK(scan_clk1),
    .QN(q1),
    .D(q0),
    .SE(scan_en),
    .SI(q0));
 BUFx2_ASAP7_75t_R out0 (.A(q1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_sync.first_stage$_DFF_P_  (.CLK(scan_clk1),
    .QN(q2),
    .D(q1),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R fourth (.CLK(scan_clk1),
    .QN(q3),
    .D(q2),
    .SE(scan_en),
    .SI(1'b0));
 BUFx2_ASAP7_75t_R out1 (.A(q2),
    .Y(scan_out[1]));
endmodule
