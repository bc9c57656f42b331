// The lock-up latch of chain 1 is open while the launching clock is high.
module nilgiri_xc (clk_pll_a, clk_pll_b, clk_ring, clk_scan, clk_sel, ring_in_valid, ring_out_valid,
    rst_core_n, rst_ring_n, scan_en, test_mode, ring_in_data, ring_node_id, ring_out_data,
    rx_data, rx_valid, scan_in, scan_out, tx_data, tx_pull, tx_valid);
 input clk_pll_a;
 input clk_pll_b;
 input clk_ring;
 input clk_scan;
 input clk_sel;
 input ring_in_valid;
 output ring_out_valid;
 input rst_core_n;
 input rst_ring_n;
 input scan_en;
 input test_mode;
 input [63:0] ring_in_data;
 input [5:0] ring_node_id;
 output [63:0] ring_out_data;
 input [1055:0] rx_data;
 input [7:0] rx_valid;
 input [15:0] scan_in;
 output [15:0] scan_out;
 output [1055:0] tx_data;
 input [7:0] tx_pull;
 output [7:0] tx_valid;

 wire clk_core;
 wire clk_member;
 wire lockup_1;
 wire q_0_0;
 wire q_0_1;
 wire q_1_0;
 wire q_1_1;
 wire q_1_2;

 ICGx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_scan_gate.u_icg  (.CLK(clk_scan),
    .ENA(test_mode),
    .SE(1'b0),
    .GCLK(clk_core));
 ICGx1_ASAP7_75t_R \u_clock_control.g_member[0].u_gate.u_icg  (.CLK(clk_core),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(clk_member));
 SDFLx1_ASAP7_75t_R \u_rx_port.head_0  (.CLK(clk_core),
    .D(rx_data[0]),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q_0_0));
 SDFHx1_ASAP7_75t_R \u_rx_port.tail_0  (.CLK(clk_core),
    .D(rx_data[1]),
    .SE(scan_en),
    .SI(q_0_0),
    .QN(q_0_1));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(q_0_1),
    .B(test_mode),
    .Y(scan_out[0]));
 SDFLx1_ASAP7_75t_R \u_rx_port.head_1  (.CLK(clk_core),
    .D(rx_data[2]),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q_1_0));
 SDFHx1_ASAP7_75t_R \u_rx_port.middle_1  (.CLK(clk_core),
    .D(rx_data[3]),
    .SE(scan_en),
    .SI(q_1_0),
    .QN(q_1_1));
 DHLx1_ASAP7_75t_R scan_lockup_1_0 (.CLK(clk_core),
    .D(q_1_1),
    .Q(lockup_1));
 SDFHx1_ASAP7_75t_R \u_rx_port.tail_1  (.CLK(clk_member),
    .D(rx_data[4]),
    .SE(scan_en),
    .SI(lockup_1),
    .QN(q_1_2));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(q_1_2),
    .B(test_mode),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_R TAP_0 ();

 assign scan_out[15:2] = 14'h0000;
 assign ring_out_valid = 1'b0;
 assign ring_out_data = 64'h0;
 assign tx_data = 1056'h0;
 assign tx_valid = 8'h00;
endmodule
