// Core clock root driving its flops straight, as before clock tree synthesis.
module nilgiri_xc (clk_pll_a, clk_pll_b, clk_sel, d, q);
 input clk_pll_a;
 input clk_pll_b;
 input clk_sel;
 input d;
 output [3:0] q;

 wire select_a;
 wire gated_a;
 wire gated_b;
 wire zero;
 wire joined_n;
 wire clk_core;
 wire q0_n;
 wire q1_n;
 wire q2_n;
 wire q3_n;

 INVx1_ASAP7_75t_R u_select_inv (.A(clk_sel),
    .Y(select_a));
 AND2x2_ASAP7_75t_R u_gate_a (.A(clk_pll_a),
    .B(select_a),
    .Y(gated_a));
 AND2x2_ASAP7_75t_R u_gate_b (.A(clk_pll_b),
    .B(clk_sel),
    .Y(gated_b));
 TIELOx1_ASAP7_75t_R u_tie (.L(zero));
 NOR3x2_ASAP7_75t_R \u_clock_control.u_core_mux.u_root.u_join  (.A(gated_a),
    .B(gated_b),
    .C(zero),
    .Y(joined_n));
 NOR2x2_ASAP7_75t_R \u_clock_control.u_core_mux.u_root.u_drive  (.A(zero),
    .B(joined_n),
    .Y(clk_core));
 DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk_core),
    .D(d),
    .QN(q0_n));
 DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(clk_core),
    .D(q0_n),
    .QN(q1_n));
 DFFHQNx1_ASAP7_75t_R u_flop_2 (.CLK(clk_core),
    .D(q1_n),
    .QN(q2_n));
 DFFHQNx1_ASAP7_75t_R u_flop_3 (.CLK(clk_core),
    .D(q2_n),
    .QN(q3_n));
 assign q = {q3_n, q2_n, q1_n, q0_n};
endmodule
