source [file dirname [info script]]/setup.tcl
read_stage_db $flow_dir/7_2_grt.odb
set block [ord::get_db_block]

# SUPPLY NETS
# The detailed router stops on a supply net that is not special (DRT-0305),
# as VSS was after the repairs. The grid nets are made special again.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net setSpecial
  }
}

# DETAILED ROUTE
detailed_route \
  -output_drc $flow_dir/reports/7_route_drc.rpt \
  -output_maze $flow_dir/7_route_maze.log \
  -verbose 1
puts "Router violations: [detailed_route_num_drvs]"

# FILLERS
# Plain fillers only, so that no decap metal lands beside a routed wire.
# Every gap of a row takes one, and the taps stay where they are. Each Vt
# needs its own fillers, or the placer stops on the LVT rows (DPL-0050).
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supply_pins

# OUTPUT
write_db $flow_dir/7_route.odb
