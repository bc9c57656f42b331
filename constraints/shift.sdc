set scan_period 10000

# CLOCKS
create_clock -name scan -period $scan_period [get_ports clk_scan]
# The PLLs may keep running during shift. They clock only their own sides of
# the clock mux, whose gates test mode holds closed.
create_clock -name pll_a -period 888.889 [get_ports clk_pll_a]
create_clock -name pll_b -period 1600 [get_ports clk_pll_b]

# The core clock is the output of the glitch-free mux, at the NOR2 that
# drives its root, and the scan clock drives it in this mode.
# The timer passes the PLL clocks through their closed gates, so only this
# clock leaves the mux.
set mux_root [get_pins u_clock_control.u_core_mux.u_root.u_drive/Y]
create_generated_clock -name core -source [get_ports clk_scan] -master_clock scan -divide_by 1 -combinational $mux_root

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
# Test mode passes the scan clock to the core through the clock mux and to
# the ring node through its test mux.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held high, so every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]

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
set core_inputs [get_ports {rx_valid* rx_data* tx_pull* test_mode scan_en}]
set core_outputs [get_ports {tx_valid* tx_data* scan_out*}]

set_input_delay {*}$outside -max [expr {$scan_period / 2}] $core_inputs
set_input_delay {*}$outside -min 30 $core_inputs

# Every chain starts with falling-edge flops, so the tester launches scan_in
# on the falling edge. Counted from the rising edge, half a period would leave
# the head flop no time at all.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -clock_fall -max [expr {$scan_period / 2}] $scan_inputs
set_input_delay {*}$outside -clock_fall -min 30 $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_period / 2}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# RING PORTS
# The ring node takes the scan clock straight from its test mux.
set outside [at_mean_arrival scan]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

set_input_delay {*}$outside -max [expr {$scan_period / 2}] $ring_inputs
set_input_delay {*}$outside -min 30 $ring_inputs
set_output_delay {*}$outside -max [expr {$scan_period / 2}] $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# CROSSINGS
source [file join [file dirname [info script]] clock_control.tcl]

# The ring node and the core both run on the scan clock here, so the ring
# request and acknowledge would be timed as paths within one clock, and the
# request's first synchroniser stage missed hold by 74.8 ps at FF on R06.
# They keep the functional modes' crossing bounds, with the scan period as
# the bound. Their data is don't-care in shift. Every scan flop takes its
# scan input, so what a first stage captures reaches only its second stage
# and, behind it, functional data pins. The synchroniser stages are plain
# flops in no chain, so no shifted bit starts or ends on one (make
# check-scan fails on a synchroniser stage listed in a chain).
set core_period $scan_period
source [file join [file dirname [info script]] ring_crossing.tcl]
