// Core clock root fed by a plain select of the two PLLs, with no handshake.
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
 wire select_a;
 wire \u_clock_control.u_core_mux.gated_a ;
 wire \u_clock_control.u_core_mux.gated_b ;
 wire \u_clock_control.u_core_mux.gated_scan ;
 wire \u_clock_control.u_core_mux.u_root.joined_n ;

 INVx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_select_inv  (.A(clk_sel),
    .Y(select_a));
 AND2x2_ASAP7_75t_R \u_clock_control.u_core_mux.u_gate_a  (.A(clk_pll_a),
    .B(select_a),
    .Y(\u_clock_control.u_core_mux.gated_a ));
 AND2x2_ASAP7_75t_R \u_clock_control.u_core_mux.u_gate_b  (.A(clk_pll_b),
    .B(clk_sel),
    .Y(\u_clock_control.u_core_mux.gated_b ));
 TIELOx1_ASAP7_75t_R \u_clock_control.u_core_mux.u_tie  (.L(\u_clock_control.u_core_mux.gated_scan ));
 NOR3x2_ASAP7_75t_L \u_clock_control.u_core_mux.u_root.u_join  (.A(\u_clock_control.u_core_mux.gated_a ),
    .B(\u_clock_control.u_core_mux.gated_b ),
    .C(\u_clock_control.u_core_mux.gated_scan ),
    .Y(\u_clock_control.u_core_mux.u_root.joined_n ));
 NOR2x2_ASAP7_75t_SL \u_clock_control.u_core_mux.u_root.u_drive  (.A(1'b0),
    .B(\u_clock_control.u_core_mux.u_root.joined_n ),
    .Y(clk_core));

 assign scan_out = 16'h0000;
 assign ring_out_valid = 1'b0;
 assign ring_out_data = 64'h0;
 assign tx_data = 1056'h0;
 assign tx_valid = 8'h00;
endmodule
