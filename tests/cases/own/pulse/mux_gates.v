// The core clock mux's two side gates, each clocking one flop.
module nilgiri_xc (clk_pll_a, clk_pll_b, enable_a, enable_b, d, q);
 input clk_pll_a;
 input clk_pll_b;
 input enable_a;
 input enable_b;
 input d;
 output [1:0] q;

 wire zero;
 wire gated_a;
 wire gated_b;

 TIELOx1_ASAP7_75t_R u_tie (.L(zero));
 ICGx6p67DC_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_a.u_gate.u_icg  (.CLK(clk_pll_a),
    .ENA(enable_a),
    .SE(zero),
    .GCLK(gated_a));
 ICGx6p67DC_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_b.u_gate.u_icg  (.CLK(clk_pll_b),
    .ENA(enable_b),
    .SE(zero),
    .GCLK(gated_b));
 DFFHQNx1_ASAP7_75t_R u_flop_a (.CLK(gated_a),
    .D(d),
    .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R u_flop_b (.CLK(gated_b),
    .D(d),
    .QN(q[1]));
endmodule
