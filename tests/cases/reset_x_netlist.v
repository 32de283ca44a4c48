// The flop behind egr_valid has no reset, so egr_valid stays unknown after
// reset. The flop behind ing_ready resets synchronously.
module reset_case (core_clk,
    core_rst_n,
    ing_valid,
    ing_ready,
    egr_valid);
 input core_clk;
 input core_rst_n;
 input ing_valid;
 output ing_ready;
 output egr_valid;

 wire ready_next;
 wire ready_qn;
 wire valid_qn;

 AND2x2_ASAP7_75t_R ready_reset (.A(core_rst_n),
    .B(ing_valid),
    .Y(ready_next));
 DFFHQNx1_ASAP7_75t_R ready_q (.CLK(core_clk),
    .D(ready_next),
    .QN(ready_qn));
 INVx1_ASAP7_75t_R ready_out (.A(ready_qn),
    .Y(ing_ready));
 DFFHQNx1_ASAP7_75t_R valid_q (.CLK(core_clk),
    .D(valid_qn),
    .QN(valid_qn));
 INVx1_ASAP7_75t_L valid_out (.A(valid_qn),
    .Y(egr_valid));
endmodule
