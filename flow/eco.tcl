source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/cts_repair.tcl
source [file dirname [info script]]/eco_common.tcl
read_stage_db $flow_dir/7_route.odb
set block [ord::get_db_block]
set stage_start [clock seconds]

# CONSTRAINTS
set ::clock_tree_built 1
read_mode_sdc func_a
check_constraints

# PARASITICS
# Timing is judged on the wires extracted from the routed database, so that
# the repair sees what sign-off sees.
read_spef $flow_dir/reports/7_route.spef
report_stage_timing

# CELL RECORD
# A cell's record is its master, place and the net on each pin. A net is
# routed again only when the record of a cell on it changes.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {$type eq "BLOCK"} {
    return macro
  } elseif {$type eq "CORE_WELLTAP"} {
    return tap
  } elseif {$type eq "CORE_SPACER"} {
    return filler
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie
  } elseif {[regexp {^(BUF|HB)} $name]} {
    return buffer
  } elseif {[regexp {^INV} $name]} {
    return inverter
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} {
    return sequential
  }
  return logic
}

proc report_cell_kinds {label} {
  set counts [dict create]
  foreach kind {logic sequential buffer inverter tie tap macro filler} {
    dict set counts $kind 0
  }
  foreach inst [$::block getInsts] {
    dict incr counts [cell_kind $inst]
  }
  puts "Cells $label: [join [lmap {kind count} $counts {list $kind $count}] {, }]"
}

# The leading letters of a cell's own name tell which step made it (hold,
# place, wire, rebuffer).
proc name_prefix {name} {
  regexp {([A-Za-z_]*)[^.]*$} [string map {\\ {}} $name] -> prefix
  set prefix [string trimright $prefix _]
  if {$prefix eq ""} {
    return none
  }
  return $prefix
}

# FILLERS OUT
# The fillers are taken out before the record is made and placed again after
# the route.
report_cell_kinds "in the routed database"
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_record $inst]
}

# RSZ-0032 counts only the buffers inserted since the repair last backed out a
# trial buffer, so the new cells are counted here as well.
proc report_new_cells {label} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![dict exists $::cells_before [$inst getName]]} {
      incr count
    }
  }
  puts "New cells $label: $count"
}

# LOCKED CELLS
# Every placed cell is locked before the repairs, and only new and resized
# cells are freed for legalisation, so that no other cell moves.
set locked_cells [lock_placed_cells]

# REPAIR
# The incremental global route starts before the repairs. Its routes do not
# reach every pin of a routed database, so the setup repair only resizes and
# swaps: rebuffering stopped on RSZ-0074, and buffer removal crashed in its
# slew estimate.
start_eco_global_route
# The clock ECO (flow/eco_clock.tcl) runs with ECO_CLOCK=1, the Makefile's
# default since R14. On R09's route it took the core skew from 108.0 to
# 92.0 ps at SS but cost setup at member 0's read registers once the
# repaired nets were routed again (R12, R13); the Vt swap stage
# (flow/eco_vt.tcl) wins that setup back after the route (R14).
if {[info exists ::env(ECO_CLOCK)] && $::env(ECO_CLOCK)} {
  source [file dirname [info script]]/eco_clock.tcl
}
unset_dont_use [get_lib_cells $::slvt_repair_cells]
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning
set_dont_use $::dont_use_cells
report_new_cells "after the setup repair"

# SLEW
# R09's routed database had 19 pins over the 0.32 ns slew limit at SS, on
# the members' write input registers and the buffers in front of them,
# where the estimate at global routing had passed them with 30% of margin.
# repair_design stops here on RSZ-0074, because the incremental global
# route of a routed database does not reach every pin of a net that it
# would buffer (R10). The drivers of the nets over 90% of the limit are
# therefore sized up within their family, one step a round, for at most
# three rounds. A net's pins and wires stay as they are.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  tee -variable text -quiet {report_check_types -max_slew -violators -no_line_splits}
  set_max_transition $::slew_limit [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc next_size {master} {
  if {![regexp {^(.*?)x(\d+)(p\d+)?(f|DC)?_ASAP7_75t_(R|L|SL)$} $master -> family whole fraction kind vt]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $family]x(\\d+)(p\\d+)?(f|DC)?_ASAP7_75t_$vt\$" $name -> other_whole other_fraction]} {
      continue
    }
    set other [expr {$other_whole + ($other_fraction eq "" ? 0 : "0.[string range $other_fraction 1 end]")}]
    if {$other > $drive && ($best eq "" || $other < $best_drive)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# A logic driver at the largest size of its family takes the same size in
# the next faster threshold voltage, SLVT included as in the setup repair.
# Registers keep theirs. On R19 an AOI22x1 in LVT and two XOR2x2 stayed over
# the limit for want of a larger size.
proc faster_vt {master} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell vt]} {
    return ""
  }
  set faster [string cat $cell _ASAP7_75t_ [dict get {R L L SL} $vt]]
  return [expr {[llength [get_lib_cells -quiet */$faster]] ? $faster : ""}]
}

set slew_limit 320
set slew_target [expr {0.9 * $slew_limit}]
set slew_sized 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators $slew_target]
  puts "Slew round $round: [llength $pins] pins over [format %.0f $slew_target] ps"
  if {[llength $pins] == 0} {
    break
  }
  set drivers [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach inst_name [dict keys $drivers] {
    set master [get_property [get_cells $inst_name] ref_name]
    set bigger [next_size $master]
    if {$bigger eq ""} {
      set bigger [faster_vt $master]
    }
    if {$bigger eq ""} {
      puts "Slew round $round: $inst_name ($master) has no larger size or faster threshold voltage"
      continue
    }
    replace_cell [get_cells $inst_name] $bigger
    puts "Slew round $round: $inst_name $master -> $bigger"
    incr changed
  }
  incr slew_sized $changed
  if {$changed == 0} {
    break
  }
}
puts "Slew: $slew_sized drivers sized up; [llength [slew_violators $slew_limit]] pins over [format %.0f $slew_limit] ps, [llength [slew_violators $slew_target]] over [format %.0f $slew_target] ps"

# CLOCK PIN SLEW
# Sign-off holds every clock pin to 60 ps of slew at TT. R09's whole run
# had one over, u_ring_node.read_data[7]$_DFFE_PP_/CLK at 67.6 ps, at the
# end of a ring clock leaf (71.7 ps at SS on R10). This session times SS
# and FF, so the driver of every clock net with a register clock pin over
# 60 ps at SS is sized up, one step a round, for at most three rounds.
set clock_slew_limit 60
proc clock_slew_drivers {limit} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
    }
  }
  return $drivers
}
for {set round 1} {$round <= 3} {incr round} {
  set drivers [clock_slew_drivers $clock_slew_limit]
  puts "Clock slew round $round: [dict size $drivers] drivers with clock pins over $clock_slew_limit ps at SS"
  set changed 0
  dict for {inst_name pins} $drivers {
    set master [get_property [get_cells $inst_name] ref_name]
    set bigger [next_size $master]
    if {$bigger eq ""} {
      puts "Clock slew round $round: $inst_name ($master) has no larger size, [llength $pins] pins over"
      continue
    }
    replace_cell [get_cells $inst_name] $bigger
    puts "Clock slew round $round: $inst_name $master -> $bigger, first pin [lindex $pins 0]"
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
# A register whose clock pin is still over the limit after sizing lies far
# from the other sinks of its leaf: on R10, u_ring_node.read_data[7] sits
# 82 um from its leaf buffer, whose 21 other sinks lie within 24 um of it.
# Such a pin gets a buffer of its own beside it, which the leaf's long wire
# drives, so that the register's clock pin sees that buffer's short wire.
set clock_slew_buffers 0
unset_dont_use [get_lib_cells */BUFx6f_ASAP7_75t_SL]
dict for {inst_name pins} [clock_slew_drivers $clock_slew_limit] {
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    set register [[sta::sta_to_db_pin $pin] getInst]
    lassign [$register getLocation] x y
    set name clock_slew_buffer_[incr clock_slew_buffers]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
    set new_net [[sta::sta_to_db_pin $pin] getNet]
    $new_net setSigType CLOCK
    set buffer [[$new_net getFirstDriverInst] getName]
    puts "Clock slew: $buffer (BUFx6f) in front of $pin_name on [$new_net getName], driven by $inst_name"
  }
}
set_dont_use $::dont_use_cells
puts "Clock slew: [dict size [clock_slew_drivers $clock_slew_limit]] drivers left with clock pins over $clock_slew_limit ps at SS"

# RING INPUTS IN SHIFT
# In shift the ring inputs are timed against the scan clock's mean arrival,
# and their hold at the ring node's input registers is tighter there than
# in func_a with the ring clock: R09's sign-off read -11.7 / -6.5 / -4.3 ps
# at SS / TT / FF in shift from ring_in_data to u_ring_node.in_data, while
# func_a held them. This session times func_a only, so for its hold repair
# the minimum input delay of the ring inputs is lowered by
# ring_input_hold_extra, and set back after it. The ring inputs have 2 ns
# of setup budget in func_a and 5 ns in shift, so the delay costs no setup.
set ring_input_hold_extra 40
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set ring_reference [lsort [array names ::clock_arrival::chosen ring,*]]
if {[llength $ring_reference] != 1} {
  error "The ring inputs' reference pin is not known: $ring_reference"
}
set ring_reference_pin $::clock_arrival::chosen([lindex $ring_reference 0])
proc report_ring_input_hold {label} {
  foreach scene [list $::slow_corner $::fast_corner] {
    set path [lindex [find_timing_paths -from $::ring_inputs -path_delay min -group_path_count 1 -scenes $scene] 0]
    if {$path eq ""} {
      error "No hold path from the ring inputs in scene $scene"
    }
    puts [format "Ring input hold %s, %s: %.1f ps at %s" $label $scene [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
report_ring_input_hold "in func_a"
set_input_delay -clock ring -reference_pin $ring_reference_pin -min [expr {30 - $ring_input_hold_extra}] $ring_inputs
report_ring_input_hold "with the shift allowance"
repair_timing -hold -hold_margin 10
set_input_delay -clock ring -reference_pin $ring_reference_pin -min 30 $ring_inputs
report_ring_input_hold "in func_a after the repair"
report_new_cells "after the func_a hold repair"
report_stage_timing
repair_scan_hold
report_new_cells "after the scan hold repair"

# LEGALISATION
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
detailed_placement
unlock_cells $locked_cells

# NETS TO ROUTE AGAIN
# A net is routed again when a cell on it is new, removed, resized or moved,
# or when one of its pins moved to another net.
set changed_nets [dict create]
set change_count [dict create new 0 resized 0 moved 0 reconnected 0 removed 0]
set changed_masters [dict create]
foreach entry [cell_changes $cells_before] {
  lassign $entry change name master nets
  dict incr change_count $change
  dict incr changed_masters "$change $master [name_prefix $name]"
  foreach {pin net_name} $nets {
    dict set changed_nets $net_name 1
  }
}
dict for {key count} $changed_masters {
  puts "ECO cells: $key $count"
}

# TRUNK RULE
# The trunk nets took double width on M6 and M7 up to R09, and the kit's
# deck bars a width that is an even multiple of the minimum (M6.W.3 and
# M7.W.3 in R09's whole sign-off run; the LEF's width table allows 32, 160,
# 288, 416 and 544 nm). A rule with an even multiple of a layer's minimum
# width is replaced on its nets by one of the minimum width with the same
# spacing, and those nets are routed again.
set trunk_nets_changed 0
foreach rule [$block getNonDefaultRules] {
  set even 0
  set spacing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set multiple [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]
    if {$multiple > 1.01 && abs($multiple - 2 * round($multiple / 2)) < 0.01} {
      set even 1
    }
    set spacing_multiple [expr {round(double([$layer_rule getSpacing]) / [$layer getSpacing])}]
    if {$spacing_multiple > 1} {
      lappend spacing [$layer getName] *$spacing_multiple
    }
  }
  if {!$even} {
    continue
  }
  set new_name "[$rule getName]_spaced"
  create_ndr -name $new_name -spacing $spacing
  set new_rule [$block findNonDefaultRule $new_name]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq [$rule getName]} {
      $net setNonDefaultRule $new_rule
      dict set changed_nets [$net getName] 1
      incr trunk_nets_changed
    }
  }
  puts "Rule [$rule getName] has an even width multiple; its nets take $new_name (spacing $spacing)"
}
puts "ECO: $trunk_nets_changed trunk nets take a rule of minimum width"

set released [release_net_wires [dict keys $changed_nets]]
puts "ECO: [join [lmap {change count} $change_count {list $count $change}] {, }] cells, [dict size $changed_nets] nets changed, $released of them with their wires taken out"

# The hold buffers of R05's trial left an overflow of one on M2, which the
# detailed router settles.
global_route -end_incremental -allow_congestion -verbose

# The global router also takes out the wires of every net that its callbacks
# marked, so the nets left without wires are counted here.
set unrouted 0
set unrouted_unchanged 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {![dict exists $changed_nets [$net getName]]} {
    incr unrouted_unchanged
  }
}
puts "ECO: $unrouted nets to route, $unrouted_unchanged of them not changed by the ECO"

# The supply nets stay special, as in the route stage (DRT-0305).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net setSpecial
  }
}
report_cell_kinds "after the repairs"

# OUTPUT
# The detailed route runs in sessions of its own (eco_route.tcl).
write_db $flow_dir/8_0_eco_released.odb
puts "ECO repair session: [expr {([clock seconds] - $stage_start) / 60}] min"
