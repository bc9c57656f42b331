# CLOCK ECO
# Sourced by eco.tcl on the extracted wires, after the incremental global
# route has started and before the timing repairs.
#
# R10's routed tree spread over 108.0 ps at SS against 80 ps, but without
# the falling-edge RAM wrapper registers of members 3 and 4 its sinks spread
# over 78.2 / 68.0 / 72.2 ps at SS / TT / FF (runs/r10_eco_on_r09.rst). Two
# causes make those groups late:
# - member 4's falling hub reaches its group through three delay buffers in
#   series, which balanced it on the tree stage's estimate;
# - member 3's falling hub sits with the member's rising hub at the member
#   gate, 85 um from one of its two roots, and the routed net took 217 um of
#   wire.
# Two edits follow from these, each only where the routed arrivals ask for
# it:
# - a delay buffer is taken out when every sink below it is late and none
#   would come early without it;
# - a hub whose sinks are late moves to the centre of the pins on its
#   output net, so that its longest branch is shortest.
# Arrivals are the latest of the SS and FF scenes, which is SS's, as the
# tree stage's balance reads them (flow/cts_balance.tcl).

source [file dirname [info script]]/cts_balance.tcl

# The window that the latest sink must keep to, counted from the earliest
# sink at SS, and the margin kept from the earliest sink by a removal.
set clock_eco_window 75.0
set clock_eco_early_margin 5.0
set clock_eco_dry_run [expr {[info exists ::env(ECO_CLOCK_DRY_RUN)] && $::env(ECO_CLOCK_DRY_RUN)}]

proc clock_eco_net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The latest arrival of every core clock sink, by pin name.
proc clock_eco_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set pins [concat [all_registers -rise_clock core -clock_pins] [all_registers -fall_clock core -clock_pins]]
  foreach pin $pins {
    set time [core_arrival $pin]
    if {$time ne ""} {
      dict set arrivals [get_full_name $pin] $time
    }
  }
  return $arrivals
}

# The database keeps the escapes of bracketed names; the timer's names
# have none.
proc clock_eco_sink_names {net} {
  return [lmap iterm [tree_sinks $net] {
    string map {\\ {}} [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
  }]
}

proc clock_eco_span {names arrivals} {
  set times {}
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      lappend times [dict get $arrivals $name]
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc clock_eco_pin_arrival {inst pin edge} {
  set sta_pin [get_pins "[$inst getName]/$pin"]
  set latest ""
  set paths [[lindex [$sta_pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\(clock prop\)} [$path tag]]} {
      set time [$path arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

set clock_arrivals [clock_eco_arrivals]
set clock_times [dict values $clock_arrivals]
set clock_earliest [tcl::mathfunc::min {*}$clock_times]
set clock_latest [tcl::mathfunc::max {*}$clock_times]
set clock_limit [expr {$clock_earliest + $clock_eco_window}]
puts [format "Clock ECO: %d sinks from %.1f to %.1f ps, spread %.1f ps; window ends at %.1f ps" \
  [dict size $clock_arrivals] $clock_earliest $clock_latest [expr {$clock_latest - $clock_earliest}] $clock_limit]

# DELAY BUFFERS
# Each delay buffer with its sinks, their span, and its own delay from the
# rising edge at its input to that at its output.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {![string match clock_delay_* [$inst getName]]} {
    continue
  }
  set names [clock_eco_sink_names [[$inst findITerm Y] getNet]]
  set span [clock_eco_span $names $clock_arrivals]
  if {![llength $span]} {
    continue
  }
  set in [clock_eco_pin_arrival $inst A rise]
  set out [clock_eco_pin_arrival $inst Y rise]
  if {$in eq "" || $out eq ""} {
    continue
  }
  lappend delay_buffers [list [$inst getName] [expr {($out - $in) * 1e12}] $names]
}

# Latest subtree first; a sink's arrival drops by each removed buffer above it.
set removed_buffers {}
set shift [dict create]
for {set pass 0} {$pass < 10} {incr pass} {
  set best ""
  set best_late 0
  foreach entry $delay_buffers {
    lassign $entry name delay names
    if {$name in $removed_buffers} {
      continue
    }
    set times [lmap sink $names {
      expr {[dict exists $clock_arrivals $sink] ? [dict get $clock_arrivals $sink] - ([dict exists $shift $sink] ? [dict get $shift $sink] : 0) : [continue]}
    }]
    set late [tcl::mathfunc::max {*}$times]
    set early [tcl::mathfunc::min {*}$times]
    if {$late > $clock_limit && $early - $delay >= $clock_earliest + $clock_eco_early_margin && $late > $best_late} {
      set best $entry
      set best_late $late
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best name delay names
  lappend removed_buffers $name
  foreach sink $names {
    set before [expr {[dict exists $shift $sink] ? [dict get $shift $sink] : 0.0}]
    dict set shift $sink [expr {$before + $delay}]
  }
  puts [format "Clock ECO: %s out (%.1f ps), its %d sinks were latest at %.1f ps" $name $delay [llength $names] $best_late]
}

# HUBS
# A falling hub whose sinks still end after the window moves to the centre
# of the bounding box of the pins on its output net.
set moved_hubs {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_member_\d+_falling_hub$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set names [clock_eco_sink_names $net]
  set times [lmap sink $names {
    expr {[dict exists $clock_arrivals $sink] ? [dict get $clock_arrivals $sink] - ([dict exists $shift $sink] ? [dict get $shift $sink] : 0) : [continue]}
  }]
  if {![llength $times] || [tcl::mathfunc::max {*}$times] <= $clock_limit} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [clock_eco_net_loads $net] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] old_x old_y
  lappend moved_hubs [list [$inst getName] $x $y]
  puts [format "Clock ECO: %s from (%.2f, %.2f) to (%.2f, %.2f), its %d sinks latest at %.1f ps" [$inst getName] \
    [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $names] \
    [tcl::mathfunc::max {*}$times]]
}

# LAUNCH MOVES
# The tree stage's balance delays whole leaves, and a register on such a
# leaf that launches a setup miss starts late for nothing. On R18c and R19
# member 7's fill_above and fill_below launched every miss at SS in func_a
# from behind a delay buffer (389 ps against 324 ps at the capture), with
# over 100 ps of setup at their own inputs and over 200 ps of hold after
# them. Such a register gets a leaf buffer of its own, placed on it and fed
# from the input of the delay buffers above its old leaf, where the paths
# that it captures keep the setup for the earlier edge and the paths that it
# launches keep the hold for it at SS. The gain is reckoned with 20 ps for
# the new leaf and never below the earliest sink plus the margin, so that
# the skew stays as it was. The hold ECO stage judges hold at FF afterwards.
set launch_margin 10.0
set launch_limit 24
set launch_leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set launch_leaf_delay 20.0
set launch_leaves 0
set launch_moves {}
proc clock_eco_driver {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}
# A register moves in the pass that finds it launching a miss, so that the
# next pass sees the misses that it hid. A dry run makes one pass.
set launch_seen [dict create]
set launch_passes [expr {$clock_eco_dry_run ? 1 : 4}]
for {set launch_pass 0} {$launch_pass < $launch_passes && [llength $launch_moves] < $launch_limit} {incr launch_pass} {
  # Each later query frees the path ends of the one before, so the misses
  # are read into a list first.
  set launch_misses {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_property $path_end startpoint]
    if {![$start is_top_level_port]} {
      lappend launch_misses [get_full_name $start] [expr {[$path_end slack] * 1e12}]
    }
  }
  set pass_moves {}
  foreach {start_name launch_slack} $launch_misses {
    if {[llength $launch_moves] >= $launch_limit} {
      break
    }
    set start_cell [get_cells -of_objects [get_pins $start_name]]
    set inst_name [get_full_name $start_cell]
    if {[dict exists $launch_seen $inst_name]} {
      continue
    }
    dict set launch_seen $inst_name 1
    set inst [sta::sta_to_db_inst $start_cell]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    # leaf buffer, then the delay buffers in series above it
    set leaf [clock_eco_driver [$clock_iterm getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set top ""
    set above [clock_eco_driver [[$leaf findITerm A] getNet]]
    while {$above ne "" && [string match clock_delay_* [$above getName]]} {
      if {[$above getName] in $removed_buffers} {
        break
      }
      set top $above
      set above [clock_eco_driver [[$above findITerm A] getNet]]
    }
    if {$top eq ""} {
      continue
    }
    # a leaf buffer of its own on the delay buffers' input net, whose output
    # must not come before the earliest sink plus the margin
    set at_register [clock_eco_pin_arrival $inst CLK rise]
    set at_top [clock_eco_pin_arrival $top A rise]
    if {$at_register eq "" || $at_top eq ""} {
      continue
    }
    set at_new [expr {$at_top * 1e12 + $launch_leaf_delay}]
    if {$at_new < $clock_earliest + $clock_eco_early_margin} {
      set at_new [expr {$clock_earliest + $clock_eco_early_margin}]
    }
    set gain [expr {$at_register * 1e12 - $at_new}]
    if {$gain < $launch_margin} {
      continue
    }
    set capture_slack 1e9
    foreach data_pin [get_pins -quiet $inst_name/D] {
      foreach capture_end [find_timing_paths -path_delay max -to $data_pin] {
        set capture_slack [expr {min($capture_slack, [$capture_end slack] * 1e12)}]
      }
    }
    set hold_slack 1e9
    foreach hold_end [find_timing_paths -path_delay min -from [get_pins $start_name] -endpoint_path_count 1 -group_path_count 1] {
      set hold_slack [expr {min($hold_slack, [$hold_end slack] * 1e12)}]
    }
    if {$capture_slack < $gain + $launch_margin || $hold_slack < $gain + $launch_margin} {
      puts [format "Clock ECO: %s stays (launch %.1f ps, gain %.1f ps, setup at its input %.1f ps, hold after it %.1f ps)" \
        $inst_name $launch_slack $gain $capture_slack $hold_slack]
      continue
    }
    lappend launch_moves [list $inst_name [[[$top findITerm A] getNet] getName]]
    lappend pass_moves [lindex $launch_moves end]
    puts [format "Clock ECO: %s takes a leaf of its own above %s (launch %.1f ps, gain about %.1f ps, setup at its input %.1f ps, hold after it %.1f ps)" \
      $inst_name [$top getName] $launch_slack $gain $capture_slack $hold_slack]
  }
  if {![llength $pass_moves]} {
    break
  }
  if {!$clock_eco_dry_run} {
    foreach entry $pass_moves {
      lassign $entry name net_name
      set register [sta::sta_to_db_inst [get_cells $name]]
      set clock_iterm [$register findITerm CLK]
      set leaf_name clock_launch_[incr launch_leaves]
      set leaf [odb::dbInst_create $block $launch_leaf_master $leaf_name]
      $leaf setLocation {*}[$register getLocation]
      $leaf setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect [$block findNet $net_name]
      [$leaf findITerm Y] connect $leaf_net
      $clock_iterm disconnect
      $clock_iterm connect $leaf_net
    }
  }
}

# EDITS
if {$clock_eco_dry_run} {
  puts "Clock ECO: dry run, nothing changed"
} else {
  foreach name $removed_buffers {
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads [clock_eco_net_loads $out_net]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
  }
  foreach entry $moved_hubs {
    lassign $entry name x y
    set inst [$block findInst $name]
    # The ECO locks every placed cell before its repairs.
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
  }
}
puts "Clock ECO: [llength $removed_buffers] delay buffers out, [llength $moved_hubs] hubs moved, [llength $launch_moves] registers take an earlier clock"
