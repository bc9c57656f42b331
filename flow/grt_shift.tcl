source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/cts_repair.tcl
read_stage_db $flow_dir/7_1_grt.odb
set block [ord::get_db_block]

# SHIFT HOLD REPAIR
# The global route stage repairs in func_a, where the scan input checks of
# the core's chains are enabled for hold alone. Three kinds of shift path
# stay outside it, and missed hold at sign-off on R06 by up to 74.8 ps at
# FF: scan_in to the falling-edge RAM registers at the heads of the chains,
# the chain hops between the core and the ring node, which the scan clock
# reaches through two different trees, and the ring request into the
# register bank's synchronizer, which the shift mode times on the one scan
# clock. This session reads the shift SDC and repairs hold alone.

# CONSTRAINTS
set ::clock_tree_built 1
read_mode_sdc shift

# The shift SDC holds test_mode at 1, which holds the test enable of every
# member clock gate at 1, and OpenSTA passes no clock edge through an ICG
# whose enable is constant, so the members' registers would be untimed here.
# The case analysis on test_mode is lifted for this session. The PLL clocks
# then reach the core through the mux as well; shift is judged on the scan
# clock alone, so paths that start or end on a PLL clock are left out.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_clocks {pll_a pll_b}]
set_false_path -to [get_clocks {pll_a pll_b}]

# With scan enable held at 1 the timer leaves every functional data pin of
# a scan flop unchecked, so check_setup is not used as a gate in this mode.

# GLOBAL ROUTE
# The route is found again, as the global route stage found it, so that the
# repair sees its wires.
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $flow_dir/reports
set congestion_report $flow_dir/reports/7_2_route_congestion.rpt
global_route_or_stop -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
puts "Shift mode before the repair:"
report_stage_timing
report_checks -path_delay min -group_path_count 5 -format end

# REPAIR
# Setup is not guarded: the shift cycle is 10 ns.
repair_timing -hold -hold_margin 10 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route_or_stop -end_incremental

estimate_parasitics -global_routing
puts "Shift mode after the repair:"
report_stage_timing
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

# OUTPUT
write_db $flow_dir/7_2_grt.odb
