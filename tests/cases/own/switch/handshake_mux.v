// Glitch-free core clock mux built as in the RTL, with a two-flop handshake per PLL.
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
 wire chip_reset_n;
 wire select_a;
 wire test_mode_n;
 wire gated_scan;
 wire joined_n;
 wire reset_meta_n_a;
 wire reset_n_a;
 wire other_n_a;
 wire request_a;
 wire meta_n_a;
 wire enable_a;
 wire gate_enable_a;
 wire gated_a;
 wire reset_meta_n_b;
 wire reset_n_b;
 wire other_n_b;
 wire request_b;
 wire meta_n_b;
 wire enable_b;
 wire gate_enable_b;
 wire gated_b;

 OR2x2_ASAP7_75t_R \u_clock_control.u_core_mux.u_chip_reset  (.A(rst_core_n),
    .B(rst_ring_n),
    .Y(chip_reset_n));
 INVx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_select_inv  (.A(clk_sel),
    .Y(select_a));
 INVx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_test_inv  (.A(test_mode),
    .Y(test_mode_n));
 DFFASRHQNx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_a.u_reset_sync.u_meta  (.CLK(clk_pll_a),
    .D(1'b1),
    .RESETN(chip_reset_n),
    .SETN(1'b1),
    .QN(reset_meta_n_a));
 DFFASRHQNx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_a.u_reset_sync.u_sync  (.CLK(clk_pll_a),
    .D(reset_meta_n_a),
    .RESETN(1'b1),
    .SETN(chip_reset_n),
    .QN(reset_n_a));
 INVx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_a.u_other_inv  (.A(enable_b),
    .Y(other_n_a));
 AND2x2_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_a.u_request  (.A(select_a),
    .B(other_n_a),
    .Y(request_a));
 DFFASRHQNx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_a.u_meta  (.CLK(clk_pll_a),
    .D(request_a),
    .RESETN(reset_n_a),
    .SETN(1'b1),
    .QN(meta_n_a));
 DFFASRHQNx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_a.u_sync  (.CLK(clk_pll_a),
    .D(meta_n_a),
    .RESETN(1'b1),
    .SETN(reset_n_a),
    .QN(enable_a));
 AND2x2_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_a.u_gate_enable  (.A(enable_a),
    .B(test_mode_n),
    .Y(gate_enable_a));
 ICGx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_a.u_gate.u_icg  (.CLK(clk_pll_a),
    .ENA(gate_enable_a),
    .SE(1'b0),
    .GCLK(gated_a));
 DFFASRHQNx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_b.u_reset_sync.u_meta  (.CLK(clk_pll_b),
    .D(1'b1),
    .RESETN(chip_reset_n),
    .SETN(1'b1),
    .QN(reset_meta_n_b));
 DFFASRHQNx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_b.u_reset_sync.u_sync  (.CLK(clk_pll_b),
    .D(reset_meta_n_b),
    .RESETN(1'b1),
    .SETN(chip_reset_n),
    .QN(reset_n_b));
 INVx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_b.u_other_inv  (.A(enable_a),
    .Y(other_n_b));
 AND2x2_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_b.u_request  (.A(clk_sel),
    .B(other_n_b),
    .Y(request_b));
 DFFASRHQNx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_b.u_meta  (.CLK(clk_pll_b),
    .D(request_b),
    .RESETN(reset_n_b),
    .SETN(1'b1),
    .QN(meta_n_b));
 DFFASRHQNx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_b.u_sync  (.CLK(clk_pll_b),
    .D(meta_n_b),
    .RESETN(1'b1),
    .SETN(reset_n_b),
    .QN(enable_b));
 AND2x2_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_b.u_gate_enable  (.A(enable_b),
    .B(test_mode_n),
    .Y(gate_enable_b));
 ICGx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_side_b.u_gate.u_icg  (.CLK(clk_pll_b),
    .ENA(gate_enable_b),
    .SE(1'b0),
    .GCLK(gated_b));
 ICGx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_scan_gate.u_icg  (.CLK(clk_scan),
    .ENA(test_mode),
    .SE(1'b0),
    .GCLK(gated_scan));
 NOR3x2_ASAP7_75t_L \u_clock_control.u_core_mux.u_root.u_join  (.A(gated_a),
    .B(gated_b),
    .C(gated_scan),
    .Y(joined_n));
 NOR2x2_ASAP7_75t_SL \u_clock_control.u_core_mux.u_root.u_drive  (.A(1'b0),
    .B(joined_n),
    .Y(clk_core));

 assign scan_out = 16'h0000;
 assign ring_out_valid = 1'b0;
 assign ring_out_data = 64'h0;
 assign tx_data = 1056'h0;
 assign tx_valid = 8'h00;
endmodule
