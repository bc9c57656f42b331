# SKEW ECO
# A clock edit on the routed and extracted database of the Vt swap stage
# (8_eco_vt.odb, with the ECO stage's extraction reports/8_eco.spef, which
# the Vt swaps leave valid). It writes eco_skew/8_0_eco_released.odb, which
# flow/eco_route.tcl then routes in the folder eco_skew/.
#
# R14's routed tree spreads over 92.0 / 79.2 / 81.8 ps at SS / TT / FF
# (make check-clock) against 80 ps. At SS only 16 of its 25,838 sinks lie
# more than 80 ps after the earliest (a transmit register at 312.0 ps):
# member 3's RAM u_high clock pin (404.1 ps) and the 15 write registers of
# one leaf (394.9 ps). The next sinks follow at 382.8 ps. Both groups hang on
# member 3's root 4, a BUFx24 at (55.8, 263.8) um with 23 loads and 82.5 fF
# on its output, through the RAM's clock buffer and a leaf that stand
# together 37 um east of the root, the farthest of its loads. Their stage
# from the root's output takes 79 to 83 ps at SS, against 44 ps for a leaf
# beside the root, because they sit at the far end of the root's slow,
# heavily loaded net.
#
# The edit: where the late sinks of a root hang below a few of its loads
# (at most a quarter of them), those loads move to a root of their own, a
# BUFx12f placed at their centre and fed from the net that feeds the old
# root. The old root's net loses their wire. Each late group must lie below
# loads that no on-time sink shares, so that no sink is made earlier than it
# need be; the sinks moved come earlier but stay later than the earliest
# sink (checked on the routed result by make check-clock).
#
# Every other cell keeps its place. The changed nets lose their wires, and
# the ECO stage's route loop (flow/eco_route.tcl) routes them.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/cts_repair.tcl
source [file dirname [info script]]/cts_balance.tcl
source [file dirname [info script]]/eco_common.tcl
set source_db $flow_dir/8_eco_vt.odb
set spef $flow_dir/reports/8_eco.spef
set work_dir $flow_dir/eco_skew
file delete -force $work_dir/8_eco.odb $work_dir/reports/8_eco.spef
read_stage_db $source_db
set block [ord::get_db_block]
set stage_start [clock seconds]

# The window that the latest sink must keep to, counted from the earliest
# sink at SS, and the share of a root's loads that may move.
set skew_window 75.0
if {[info exists ::env(ECO_SKEW_WINDOW)]} {
  set skew_window $::env(ECO_SKEW_WINDOW)
}
set skew_max_share 0.25
set skew_root_master BUFx12f_ASAP7_75t_SL
set skew_dry_run [expr {[info exists ::env(ECO_SKEW_DRY_RUN)] && $::env(ECO_SKEW_DRY_RUN)}]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_mode_sdc func_a
read_spef $spef

# ARRIVALS
# The latest arrival of every core clock sink at SS, RAM clock pins
# included, by pin name (core_arrival of flow/cts_balance.tcl).
proc skew_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [concat [all_registers -rise_clock core -clock_pins] [all_registers -fall_clock core -clock_pins]] {
    set time [core_arrival $pin]
    if {$time ne ""} {
      dict set arrivals [get_full_name $pin] [list $time $pin]
    }
  }
  return $arrivals
}

proc skew_report {label arrivals} {
  set times [lmap {name entry} $arrivals {lindex $entry 0}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "Skew ECO %s: %d sinks from %.1f to %.1f ps at SS, spread %.1f ps" $label \
    [llength $times] $earliest $latest [expr {$latest - $earliest}]]
  return [list $earliest $latest]
}

proc skew_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  return [$net getFirstDriverInst]
}

set arrivals [skew_arrivals]
lassign [skew_report "before" $arrivals] earliest latest
set limit [expr {$earliest + $skew_window}]
puts [format "Skew ECO: window ends at %.1f ps" $limit]

# LATE GROUPS
# Each late sink's driver (a leaf or a RAM clock buffer) and the root that
# drives that driver.
set late_drivers [dict create]
dict for {name entry} $arrivals {
  lassign $entry time pin
  if {$time <= $limit} {
    continue
  }
  set driver [skew_driver [sta::sta_to_db_pin $pin]]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "Skew ECO: late sink $name at [format %.1f $time] ps has no buffer as driver, left"
    continue
  }
  dict lappend late_drivers [$driver getName] [format %.1f $time]
}
set groups [dict create]
dict for {driver_name times} $late_drivers {
  set driver [$block findInst $driver_name]
  set root [skew_driver [$driver findITerm A]]
  if {$root eq "NULL" || ![string match BUF* [[$root getMaster] getName]]} {
    puts "Skew ECO: $driver_name has no buffer as its root, left"
    continue
  }
  # Every sink below the driver must be late, or moving it would make an
  # on-time sink earlier than it need be.
  set below [tree_sinks [[$driver findITerm Y] getNet]]
  set on_time 0
  foreach iterm $below {
    set sink_name [string map {\\ {}} [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
    if {[dict exists $arrivals $sink_name] && [lindex [dict get $arrivals $sink_name] 0] <= $limit} {
      incr on_time
    }
  }
  puts [format "Skew ECO: %s under %s, %d sinks, %d late up to %s ps, %d on time" $driver_name [$root getName] \
    [llength $below] [llength $times] [tcl::mathfunc::max {*}$times] $on_time]
  if {$on_time > 0} {
    continue
  }
  dict lappend groups [$root getName] $driver_name
}

set moves {}
dict for {root_name drivers} $groups {
  set root [$block findInst $root_name]
  set root_net [[$root findITerm Y] getNet]
  set feed_net [[$root findITerm A] getNet]
  set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] > $skew_max_share * [llength $loads]} {
    puts "Skew ECO: $root_name has [llength $drivers] late loads of [llength $loads], more than the share that may move, left"
    continue
  }
  set xs {}
  set ys {}
  foreach driver_name $drivers {
    set box [[$block findInst $driver_name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  lassign [$root getLocation] root_x root_y
  puts [format "Skew ECO: %s moves to a root of its own at (%.2f, %.2f), %.1f um from %s at (%.2f, %.2f), fed from %s" \
    [join $drivers {, }] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {(abs($x - $root_x) + abs($y - $root_y)) / 1000.0}] $root_name \
    [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}] [$feed_net getName]]
  lappend moves [list $root_name $drivers $x $y]
}

if {$skew_dry_run} {
  puts "Skew ECO: dry run, nothing changed"
  exit
}
# NOTHING TO MOVE
# Where no late group qualifies, the Vt swap stage's database and its
# extraction pass on unchanged and make check-clock judges the tree. R16's
# tree read 80.4 ps here, with the derates, and moved nothing, and
# check-clock then read 76.6 ps of skew at SS (runs/r16_repeatable_place.rst).
if {![llength $moves]} {
  puts "Skew ECO: no late group to move, $source_db passes on unchanged"
  file mkdir $work_dir/reports
  file copy -force $source_db $work_dir/8_eco.odb
  file copy -force $spef $work_dir/reports/8_eco.spef
  exit
}

# EDITS
# The fillers are taken out, every placed cell is locked, and only the new
# roots are legalised, as in the ECO stage.
remove_fillers
set locked_cells [lock_placed_cells]
start_eco_global_route

set master [[ord::get_db] findMaster $skew_root_master]
if {$master eq "NULL"} {
  error "Skew ECO: no master $skew_root_master"
}
set changed_nets [dict create]
set index 0
foreach move $moves {
  lassign $move root_name drivers x y
  set root [$block findInst $root_name]
  set root_net [[$root findITerm Y] getNet]
  set feed_net [[$root findITerm A] getNet]
  set name clock_skew_root_$index
  incr index
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {[$root_net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$root_net getNonDefaultRule]
  }
  [$inst findITerm A] connect $feed_net
  [$inst findITerm Y] connect $net
  foreach driver_name $drivers {
    set iterm [[$block findInst $driver_name] findITerm A]
    $iterm disconnect
    $iterm connect $net
  }
  foreach changed [list $feed_net $root_net $net] {
    dict set changed_nets [$changed getName] 1
  }
  puts "Skew ECO: $name ($skew_root_master) drives [join $drivers {, }] on [$net getName]"
}
global_connect
detailed_placement
unlock_cells $locked_cells
check_placement

set released [release_net_wires [dict keys $changed_nets]]
puts "Skew ECO: [llength $moves] roots added, [dict size $changed_nets] nets changed, $released of them with their wires taken out"
global_route -end_incremental -allow_congestion -verbose

# The global router also takes out the wires of the nets that its
# callbacks marked; those are counted.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend unrouted [$net getName]
}
puts "Skew ECO: [llength $unrouted] nets to route: [join [lrange $unrouted 0 9] {, }]"
foreach net_name $unrouted {
  if {![dict exists $changed_nets $net_name]} {
    puts "Skew ECO: $net_name is to be routed again, although the edit did not change it"
  }
}

# The supply nets stay special, as in the route stage (DRT-0305).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net setSpecial
  }
}
file mkdir $work_dir/reports
write_db $work_dir/8_0_eco_released.odb
puts "Skew ECO edit session: [expr {([clock seconds] - $stage_start) / 60}] min"
