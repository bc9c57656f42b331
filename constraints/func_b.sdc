set core_period 1600

# CLOCKS
# PLL A is stopped in this mode only after the switch to PLL B, and its side
# of the clock mux must be clocked in every mode, so it is timed here too.
create_clock -name pll_a -period 888.889 [get_ports clk_pll_a]
create_clock -name pll_b -period 1600 [get_ports clk_pll_b]
create_clock -name ring -period 4000 [get_ports clk_ring]

# The core clock is the output of the glitch-free mux, at the NOR2 that
# drives its root. PLL B drives it in this mode.
set mux_root [get_pins u_clock_control.u_core_mux.u_root.u_drive/Y]
create_generated_clock -name core -source [get_ports clk_pll_b] -master_clock pll_b -divide_by 1 -combinational $mux_root

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [get_clocks pll_a]
set_clock_uncertainty -setup 48 [get_clocks {pll_b core}]
set_clock_uncertainty -setup 120 [get_clocks ring]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
# The clock select is static, and 1 selects PLL B.
set_case_analysis 1 [get_ports clk_sel]
# Test mode and scan enable are held low in both functional modes.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# With scan enable low no scan flop takes its scan input, but the kit's scan
# flops also carry SI checks without a condition, which would time the chain
# hops between the ring node and the core as crossings. The SI checks are
# disabled here and timed in the shift mode.
set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The RAMs have only a typical view, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core]

set_input_delay {*}$outside -max 720 [get_ports {rx_valid* rx_data*}]
set_input_delay {*}$outside -min 30 [get_ports {rx_valid* rx_data*}]

set_input_delay {*}$outside -max 1040 [get_ports tx_pull*]
set_input_delay {*}$outside -min 30 [get_ports tx_pull*]
set_output_delay {*}$outside -max 1040 [get_ports {tx_valid* tx_data*}]
set_output_delay {*}$outside -min 0 [get_ports {tx_valid* tx_data*}]

# The scan clock pin is idle in this mode and is held to the budget of the
# other test pins. Their minimum is 0 because the limit for pins without a
# stated budget is 0.3% of the clock period.
set test_inputs [get_ports {scan_in* test_mode scan_en clk_scan}]
set_input_delay {*}$outside -max [expr {$core_period / 2}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {$core_period / 2}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RING PORTS
set outside [at_mean_arrival ring]

set_input_delay {*}$outside -max 2000 [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set_input_delay {*}$outside -min 30 [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set_output_delay {*}$outside -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# CROSSINGS
source [file join [file dirname [info script]] clock_control.tcl]
source [file join [file dirname [info script]] ring_crossing.tcl]
