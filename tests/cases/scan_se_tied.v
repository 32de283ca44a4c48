// Two scan chains, in which flop c0_f1 has its scan enable tied low, so it
// captures D while the chain shifts. The chain still traces from SI to QN.
module scan_case (core_clk,
    test_mode,
    scan_en,
    data,
    scan_in,
    scan_out);
 input core_clk;
 input test_mode;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire c0_q0;
 wire c0_q1;
 wire c0_q2;
 wire c1_q0;
 wire c1_q1;
 wire c1_b0;

 SDFHx1_ASAP7_75t_R c0_f0 (.CLK(core_clk),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(c0_q0));
 SDFHx1_ASAP7_75t_R c0_f1 (.CLK(core_clk),
    .D(data),
    .SE(1'b0),
    .SI(c0_q0),
    .QN(c0_q1));
 SDFHx1_ASAP7_75t_L c0_f2 (.CLK(core_clk),
    .D(data),
    .SE(scan_en),
    .SI(c0_q1),
    .QN(c0_q2));
 SDFHx1_ASAP7_75t_R c1_f0 (.CLK(core_clk),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(c1_q0));
 INVx1_ASAP7_75t_R c1_inv (.A(c1_q0),
    .Y(c1_b0));
 SDFHx1_ASAP7_75t_R c1_f1 (.CLK(core_clk),
    .D(data),
    .SE(scan_en),
    .SI(c1_b0),
    .QN(c1_q1));
 BUFx2_ASAP7_75t_R c1_out (.A(c1_q1),
    .Y(scan_out[1]));
 assign scan_out[0] = c0_q2;
endmodule
