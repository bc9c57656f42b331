source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/cts_repair.tcl
read_stage_db $flow_dir/6_cts.odb
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_mode_sdc func_a
check_constraints

# ROUTING LAYERS
# Signals keep M2 to M7, and the clock nets above the leaves M4 to M7, as
# set at the floorplan. Held to M6 and M7, those nets overflowed the RAM
# channels.
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# Any overflow stops the stage here, before detailed routing.
file mkdir $flow_dir/reports
set congestion_report $flow_dir/reports/7_route_congestion.rpt
global_route_or_stop -congestion_iterations 100 -verbose

# REPAIR AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
report_stage_timing

repair_electrical
global_route -start_incremental
detailed_placement
global_route_or_stop -end_incremental

estimate_parasitics -global_routing
repair_stage_timing 30
repair_scan_hold
global_route -start_incremental
detailed_placement
global_route_or_stop -end_incremental

estimate_parasitics -global_routing
report_design_area
report_stage_timing

# OUTPUT
write_db $flow_dir/7_1_grt.odb
