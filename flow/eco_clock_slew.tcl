# CLOCK PIN SLEW ON THE ROUTED DATABASE
# Sign-off holds every register clock pin to 60 ps of slew at TT. The ECO
# stage's clock slew step (flow/eco.tcl) judges SS on the placement's wire
# estimate, before the ECO route, and no stage after it reads clock pin slew
# on routed wires. R19c's whole sign-off run failed on it: the ring clock
# leaf clknet_leaf_5_clk_node, driven by a BUFx24 at (97.4, 240.6) um, reaches
# 28 ring registers from y = 212.8 to 274.1 um and the two clock slew buffers
# that the ECO stage put at y = 193.1 um for the ring's core reset
# synchroniser, and its three southernmost registers read 61.3 to 64.1 ps at
# TT (u_ring_node.request_data[27] at 64.1 ps).
#
# This stage reads the routed and extracted database of the stage before it
# (ECO_CLOCK_SLEW_SOURCE, with its extraction ECO_CLOCK_SLEW_SPEF) in a
# session that loads TT's Liberty alone, with the wires read before func_a's
# SDC, as sign-off times it. For each clock net that has a register clock pin
# over ECO_CLOCK_SLEW_TARGET ps (default 57, 3 ps under the limit), the loads
# on the side of its slow pins, from the nearest slow pin's distance to the
# driver less 5 um outwards, move behind a buffer of their own (BUFx12f SL,
# as the tree's leaves), placed at the one of them nearest the driver. The
# driver's net then no longer carries their wire. The steps, chosen by
# ECO_CLOCK_SLEW_STEP:
# - apply: the split, legalisation of the new buffers with every other cell
#   locked, and the changed nets released for the ECO route loop
#   (flow/eco_route.tcl, in the folder eco_clock_slew/). Where no pin is over
#   the target, the database passes on unchanged.
# - check: on the routed result, in the mode ECO_CLOCK_SLEW_MODE at
#   FLOW_CORNER: at TT the worst register clock pin slew, which must be 60 ps
#   or less; the worst setup at SS, the worst hold at TT and FF. It fails on
#   a miss.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl
set work_dir $flow_dir/eco_clock_slew
set step $::env(ECO_CLOCK_SLEW_STEP)
set target [expr {[info exists ::env(ECO_CLOCK_SLEW_TARGET)] ? $::env(ECO_CLOCK_SLEW_TARGET) : 57.0}]
set limit 60.0
set split_master BUFx12f_ASAP7_75t_SL
set side_margin 5.0

if {$step eq "check"} {
  set source_db $work_dir/8_eco.odb
  set spef $work_dir/reports/8_eco.spef
} else {
  set source_db $::env(ECO_CLOCK_SLEW_SOURCE)
  set spef $::env(ECO_CLOCK_SLEW_SPEF)
}
foreach file [list $source_db $spef] {
  if {![file exists $file]} {
    error "Clock slew ECO: $file does not exist"
  }
}
file mkdir $work_dir/reports
read_stage_db $source_db
read_spef $spef
set ::clock_tree_built 1
set mode [expr {$step eq "check" ? $::env(ECO_CLOCK_SLEW_MODE) : "func_a"}]
read_mode_sdc $mode
set block [ord::get_db_block]

# Register clock pins over a slew, in ps, as {pin slew} pairs, worst first.
proc slow_clock_pins {over} {
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "Clock slew ECO: [get_full_name $pin] has no slew"
    }
    if {$slew > $over} {
      lappend slow [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $slow]
}

# A pin's place in um, from its cell's origin.
proc pin_place {pin} {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

if {$step eq "check"} {
  if {$flow_corner eq "TT"} {
    set slow [slow_clock_pins $limit]
    set worst [lindex [slow_clock_pins 0] 0]
    puts [format "Clock slew ECO routed, %s at TT: worst clock pin slew %.2f ps at %s, %d pins over %.0f ps" $mode \
      [lindex $worst 1] [get_full_name [lindex $worst 0]] [llength $slow] $limit]
    if {[llength $slow] > 0} {
      error "Clock slew ECO: $mode has [llength $slow] clock pins over $limit ps at TT after the route"
    }
  }
  set check [expr {$flow_corner eq "SS" ? "setup" : "hold"}]
  set path [lindex [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "Clock slew ECO: no $check path in $mode at $flow_corner"
  }
  set slack [get_property $path slack]
  puts [format "Clock slew ECO routed, %s at %s: worst %s %.2f ps at %s" $mode $flow_corner $check $slack \
    [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    error "Clock slew ECO: $mode misses $check at $flow_corner after the route"
  }
  exit
}

if {$step ne "apply"} {
  error "Clock slew ECO: unknown ECO_CLOCK_SLEW_STEP $step"
}
if {$flow_corner ne "TT"} {
  error "Clock slew ECO: the split is judged at TT, not $flow_corner"
}

# SLOW NETS
set slow_nets [dict create]
foreach entry [slow_clock_pins $target] {
  lassign $entry pin slew
  dict lappend slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
  puts [format "Clock slew ECO: %s %.2f ps at TT" [get_full_name $pin] $slew]
}
file delete -force $work_dir/8_eco.odb $work_dir/reports/8_eco.spef
if {[dict size $slow_nets] == 0} {
  puts "Clock slew ECO: no register clock pin over $target ps at TT, $source_db passes on unchanged"
  file copy -force $source_db $work_dir/8_eco.odb
  file copy -force $spef $work_dir/reports/8_eco.spef
  exit
}

# SPLIT
remove_fillers
set locked_cells [lock_placed_cells]
start_eco_global_route
unset_dont_use [get_lib_cells */$split_master]
set changed_nets [dict create]
set splits 0
dict for {net_name pins} $slow_nets {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "Clock slew ECO: $net_name has [llength $driver] drivers"
  }
  lassign [pin_place $driver] dx dy
  # the direction from the driver to the slow pins and the nearest one's distance
  set sx 0.0
  set sy 0.0
  set nearest 1e9
  foreach pin $pins {
    lassign [pin_place $pin] x y
    set sx [expr {$sx + $x - $dx}]
    set sy [expr {$sy + $y - $dy}]
    set nearest [expr {min($nearest, abs($x - $dx) + abs($y - $dy))}]
  }
  set far {}
  set first ""
  set first_distance 1e9
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_place $load] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {($x - $dx) * $sx + ($y - $dy) * $sy <= 0 || $distance < $nearest - $side_margin} {
      continue
    }
    lappend far $load
    if {$distance < $first_distance} {
      set first_distance $distance
      set first [list $x $y]
    }
  }
  set name clock_split_buffer_[incr splits]
  insert_buffer -buffer_cell $split_master -load_pins $far -location $first -buffer_name $name -net_name ${name}_net
  set new_net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
  $new_net setSigType CLOCK
  set buffer [$new_net getFirstDriverInst]
  $buffer setPlacementStatus PLACED
  dict set changed_nets $net_name 1
  dict set changed_nets [$new_net getName] 1
  puts [format "Clock slew ECO: %s (%s) at (%.1f, %.1f) um drives %d of the %d loads of %s, from %.1f um of the driver at (%.1f, %.1f) um" \
    [$buffer getName] $split_master {*}$first [llength $far] [llength [get_pins -of_objects $net -filter "direction == input"]] \
    $net_name $first_distance $dx $dy]
}
set_dont_use $::dont_use_cells
detailed_placement
unlock_cells $locked_cells
check_placement
set released [release_net_wires [dict keys $changed_nets]]
puts "Clock slew ECO: $splits nets split, [dict size $changed_nets] nets changed, $released of them with their wires taken out"
global_route -end_incremental -allow_congestion -verbose

# The supply nets stay special, as in the route stage (DRT-0305).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net setSpecial
  }
}
write_db $work_dir/8_0_eco_released.odb
