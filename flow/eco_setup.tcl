# SETUP ECO
# A setup repair on the routed and extracted database of the stage before
# it (ECO_SETUP_SOURCE, with its extraction ECO_SETUP_SPEF), timed as
# sign-off times the slow corner: the SS libraries alone in the session
# (FLOW_CORNER=SS), and the extracted wires read before the func_a SDC. It
# writes eco_setup/8_0_eco_released.odb, which flow/eco_route.tcl then
# routes in the folder eco_setup/. The hold ECO stage (flow/eco_hold.tcl)
# follows it.
#
# Why a stage of its own: the ECO stage's setup repair only resizes and swaps
# pins, and the Vt swap stage only swaps threshold voltages. On R18c both
# left func_a at SS short after their routes (-13.36 ps at member 7's read
# register out_data[91], from fill_above, where the last OR4x2 drives 25.7 fF
# at 124 ps of slew; -2.2 ps at member 3's RAM enable_fall, half a cycle from
# the core reset synchronizer), with no cell on those paths left to swap.
# Here repair_timing may also insert buffers, which the hold ECO showed to
# work on a routed database with every placed cell locked.
#
# Only endpoints under ECO_SETUP_MARGIN ps (default 5) are repaired. Where
# every setup endpoint in func_a at SS has the margin, the database passes on
# unchanged.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl
set work_dir $flow_dir/eco_setup
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
if {$flow_corner ne "SS"} {
  error "Setup ECO: runs at SS alone, not $flow_corner"
}
set source_db $::env(ECO_SETUP_SOURCE)
set spef $::env(ECO_SETUP_SPEF)
foreach file [list $source_db $spef] {
  if {![file exists $file]} {
    error "Setup ECO: $file does not exist"
  }
}
read_stage_db $source_db
set block [ord::get_db_block]
set stage_start [clock seconds]

# WIRES, THEN CONSTRAINTS
read_spef $spef
set ::clock_tree_built 1
read_mode_sdc func_a

proc worst_path {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "Setup ECO: no $delay path"
  }
  return $path
}
proc report_worst {label} {
  foreach delay {max min} check {setup hold} {
    set path [worst_path $delay]
    puts [format "Setup ECO %s: worst %s %.2f ps at %s, from %s" $label $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
proc setup_endpoints {limit} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $found
}

report_worst "before, func_a at SS"
set short [setup_endpoints $margin]
puts "Setup ECO: [llength $short] setup endpoints under $margin ps"
foreach endpoint [lrange $short 0 19] {
  puts [format "Setup ECO:   %s %.2f ps" {*}$endpoint]
}

# NOTHING TO REPAIR
file mkdir $work_dir/reports
file delete -force $work_dir/8_eco.odb $work_dir/reports/8_eco.spef
if {![llength $short]} {
  puts "Setup ECO: every setup endpoint has $margin ps, $source_db passes on unchanged"
  file copy -force $source_db $work_dir/8_eco.odb
  file copy -force $spef $work_dir/reports/8_eco.spef
  exit
}

# REPAIR
# The fillers are taken out, every placed cell is locked, and only the new
# and resized cells are legalised, as in the ECO and hold ECO stages. The
# SLVT cells are free for this repair, as in the ECO stage.
remove_fillers
# Each cell's master, place and pin connections (flow/eco_common.tcl), so
# that a new, resized, moved or removed cell, and a pin that repair_timing
# swapped to another net, all send their nets to the route loop.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_record $inst]
}
set locked_cells [lock_placed_cells]
start_eco_global_route
unset_dont_use [get_lib_cells $::slvt_repair_cells]
# Pin swaps are left out. On R18c the repair swapped pins on three cells of
# its worst path, judged on the estimate, and the routed wires to the swapped
# pins then lost 6.4 ps against the path before the stage.
# Rebuffering can stop on RSZ-0074 where the incremental global route does
# not reach every pin of a routed net (R19, on the net of _089380_, and
# without buffering on the net of place19054). The repair then runs again
# without buffering or buffer removal, as in the ECO stage, from whatever
# the first run changed, which the route loop picks up like any other change.
if {[catch {repair_timing -setup -setup_margin $margin -skip_gate_cloning -skip_pin_swap} message]} {
  puts "Setup ECO: the repair with buffering stopped ($message); repairing again without buffering or buffer removal"
  repair_timing -setup -setup_margin $margin -skip_gate_cloning -skip_pin_swap -skip_buffering -skip_buffer_removal
}
set_dont_use $::dont_use_cells

# Only new and resized cells are legalised.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
report_worst "after the repair, on the estimate of the new wires"
detailed_placement
unlock_cells $locked_cells
check_placement

set changed_nets [dict create]
set change_count [dict create new 0 resized 0 moved 0 reconnected 0 removed 0]
foreach entry [cell_changes $cells_before] {
  lassign $entry change name master nets
  dict incr change_count $change
  puts "Setup ECO cell: $change $name $master"
  foreach {pin net_name} $nets {
    dict set changed_nets $net_name 1
  }
}

set released [release_net_wires [dict keys $changed_nets]]
puts "Setup ECO: [join [lmap {change count} $change_count {list $count $change}] {, }] cells, [dict size $changed_nets] nets changed, $released of them with their wires taken out"
global_route -end_incremental -allow_congestion -verbose

# The global router also takes out the wires of the nets that its callbacks
# marked; every net left without wires is counted, and one that the repair
# did not change is named.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {![dict exists $changed_nets [$net getName]]} {
    puts "Setup ECO: [$net getName] lost its wires but was not changed"
  }
}
puts "Setup ECO: $unrouted nets to route"

# The supply nets stay special, as in the route stage (DRT-0305).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net setSpecial
  }
}
write_db $work_dir/8_0_eco_released.odb
puts "Setup ECO edit session: [expr {([clock seconds] - $stage_start) / 60}] min"
