# HOLD ECO
# A hold repair on the routed and extracted database of the stage before it
# (ECO_HOLD_SOURCE, with its extraction ECO_HOLD_SPEF), timed as sign-off
# times a fast corner: the fast libraries alone in the session
# (FLOW_CORNER=FF), and the extracted wires read before the mode's SDC, so
# that at_mean_arrival picks its reference register on the final tree. It
# writes eco_hold/8_0_eco_released.odb, which flow/eco_route.tcl then routes
# in the folder eco_hold/.
#
# Why a session of its own: the ECO and Vt swap stages load SS and FF as two
# scenes of one session, and on R16 their fast scene read +7.37 ps of hold
# (logs/eco_vt.log) where sign-off's FF run read -6.60 ps, at
# rx_data[672] -> u_rx_port.lane_data[672], with 38 receive inputs under 0
# (runs/r17_hold_eco.rst). On R16's final database, at that endpoint:
# - FF alone, wires read first: -6.60 ps, as sign-off, with the flow's
#   extraction or with sign-off's own;
# - FF alone, SDC read before the wires: -0.88 ps, because at_mean_arrival
#   then picks another reference register (u_crossbar.out_valid[7] instead
#   of u_crossbar.g_egress[7].g_slice[4].select_copy[4]);
# - FF as the second scene beside SS: +0.44 ps, with the capture clock at
#   291.19 ps and a reconvergence credit of 54.08 ps, the same credit to the
#   hundredth as in the SS scene; FF alone reads 263.6 ps and 9.8 ps.
# So the two-scene session's fast timing is not sign-off's, and its hold
# repair left these inputs short.
#
# Only the mode ECO_HOLD_MODE (default func_a) is repaired, to
# ECO_HOLD_MARGIN ps (default 5). With ECO_HOLD_REPORT=1 the script instead
# reports the routed result (eco_hold/8_eco.odb) in that mode at the
# session's corner, and fails on a hold miss at a fast corner or a setup
# miss at a slow one.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl
set work_dir $flow_dir/eco_hold
foreach {name variable default} {mode ECO_HOLD_MODE func_a margin ECO_HOLD_MARGIN 5.0} {
  set $name [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
set report_only [expr {[info exists ::env(ECO_HOLD_REPORT)] && $::env(ECO_HOLD_REPORT)}]
if {$report_only} {
  set source_db $work_dir/8_eco.odb
  set spef $work_dir/reports/8_eco.spef
} else {
  set source_db $::env(ECO_HOLD_SOURCE)
  set spef $::env(ECO_HOLD_SPEF)
}
foreach file [list $source_db $spef] {
  if {![file exists $file]} {
    error "Hold ECO: $file does not exist"
  }
}
read_stage_db $source_db
set block [ord::get_db_block]
set stage_start [clock seconds]

# WIRES, THEN CONSTRAINTS
read_spef $spef
set ::clock_tree_built 1
read_mode_sdc $mode
puts "Hold ECO: $mode at $flow_corner, reference registers [lsort [array names ::clock_arrival::chosen]]"

proc worst_path {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "Hold ECO: no $delay path"
  }
  return $path
}
proc report_worst {label} {
  foreach delay {min max} check {hold setup} {
    set path [worst_path $delay]
    puts [format "Hold ECO %s: worst %s %.2f ps at %s, from %s" $label $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
# The hold endpoints under the margin, with their slack.
proc hold_endpoints {limit} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $found
}

if {$report_only} {
  report_worst "routed, $mode at $flow_corner"
  set misses [hold_endpoints 0]
  puts "Hold ECO routed, $mode at $flow_corner: [llength $misses] hold endpoints under 0 ps"
  set setup [get_property [worst_path max] slack]
  if {$flow_corner ne "SS" && [llength $misses]} {
    error "Hold ECO: $mode misses hold at $flow_corner after the route: [lrange $misses 0 4]"
  }
  if {$flow_corner eq "SS" && $setup < 0} {
    error "Hold ECO: $mode misses setup at SS after the route, by [format %.2f $setup] ps"
  }
  exit
}

report_worst "before, $mode at $flow_corner"
set short [hold_endpoints $margin]
puts "Hold ECO: [llength $short] hold endpoints under $margin ps"
foreach endpoint [lrange $short 0 9] {
  puts [format "Hold ECO:   %s %.2f ps" {*}$endpoint]
}

# NOTHING TO REPAIR
file mkdir $work_dir/reports
file delete -force $work_dir/8_eco.odb $work_dir/reports/8_eco.spef
if {![llength $short]} {
  puts "Hold ECO: every hold endpoint has $margin ps, $source_db passes on unchanged"
  file copy -force $source_db $work_dir/8_eco.odb
  file copy -force $spef $work_dir/reports/8_eco.spef
  exit
}

# REPAIR
# The fillers are taken out, every placed cell is locked, and only the new
# cells are legalised, as in the ECO stage.
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set locked_cells [lock_placed_cells]
start_eco_global_route
repair_timing -hold -hold_margin $margin -skip_gate_cloning

# The nets of every new or resized cell are routed again. A hold buffer
# takes over the sink pin of the net it splits, so its two nets cover the
# reconnected pin.
set changed_nets [dict create]
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters_before $name]} {
    if {[dict get $masters_before $name] eq $master} {
      continue
    }
    incr resized_cells
  } else {
    incr new_cells
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
puts "Hold ECO: $new_cells new cells, $resized_cells resized"
report_worst "after the repair, on the estimate of the new wires"
detailed_placement
unlock_cells $locked_cells
check_placement

set released [release_net_wires [dict keys $changed_nets]]
puts "Hold ECO: [dict size $changed_nets] nets changed, $released of them with their wires taken out"
global_route -end_incremental -allow_congestion -verbose

# The supply nets stay special, as in the route stage (DRT-0305).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net setSpecial
  }
}
write_db $work_dir/8_0_eco_released.odb
puts "Hold ECO edit session: [expr {([clock seconds] - $stage_start) / 60}] min"
