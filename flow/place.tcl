source [file dirname [info script]]/setup.tcl
read_stage_db $flow_dir/4_pdn.odb

# CONSTRAINTS
read_mode_sdc func_a
check_constraints

# MUX ROOT
# The two root cells of the core clock mux and the net between them are
# sized in the RTL so that PLL A keeps equal phases at the mux output. No
# repair may resize or buffer them.
set_dont_touch [get_cells u_clock_control.u_core_mux.u_root.*]
set_dont_touch [get_nets -of_objects [get_pins u_clock_control.u_core_mux.u_root.u_join/Y]]

# GLOBAL PLACEMENT
# Cells are held to 55% per bin, so that the port buffers, repair and the
# clock tree, which add about ten points, leave them near the 65% at which
# legalization and routing stayed clean on this kit. One site of padding on
# each side keeps room for pin access in the dense receive band.
global_placement -timing_driven -routability_driven \
  -density 0.55 \
  -pad_left 1 -pad_right 1

# RAM-SIDE REGISTERS
# The placer leaves part of some members' RAM input registers in the far half
# of the shared channel. Those are mirrored about the channel's middle, and
# every register is then held to the rows of its own half, beside its RAM
# pair, before legalization.
source [file dirname [info script]]/floorplan_settings.tcl
set block [ord::get_db_block]
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
set stacks {}
set pin_rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
  dict lappend stacks $prefix $inst
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend pin_rams $inst
  }
}

# The RAM's pin edge and the middle of the channel that the pins face.
proc channel_span {ram} {
  set box [$ram getBBox]
  set pins_west [expr {[$ram getOrient] in {R0 MX}}]
  set gaps {}
  foreach other $::pin_rams {
    set other_box [$other getBBox]
    if {$other eq $ram || [$other_box yMin] != [$box yMin]} {
      continue
    }
    if {$pins_west && [$other_box xMax] <= [$box xMin]} {
      lappend gaps [expr {[$box xMin] - [$other_box xMax]}]
    } elseif {!$pins_west && [$other_box xMin] >= [$box xMax]} {
      lappend gaps [expr {[$other_box xMin] - [$box xMax]}]
    }
  }
  set half [expr {[tcl::mathfunc::min {*}$gaps] / 2}]
  if {$pins_west} {
    return [list [$box xMin] [expr {[$box xMin] - $half}]]
  }
  return [list [$box xMax] [expr {[$box xMax] + $half}]]
}

set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set prefix [string range $name 0 [string last . $name]]
  if {[dict exists $stacks $prefix] && ![[$inst getMaster] isBlock]} {
    dict lappend registers $prefix $inst
  }
}

set moved 0
dict for {prefix rams} $stacks {
  foreach part $rams {
    if {$part in $pin_rams} {
      lassign [channel_span $part] pin_edge middle
    }
  }
  if {$middle < $pin_edge} {
    set x_low $middle
    set x_high [expr {$pin_edge - $halo_dbu}]
  } else {
    set x_low [expr {$pin_edge + $halo_dbu}]
    set x_high $middle
  }
  set y_low [tcl::mathfunc::min {*}[lmap part $rams {[$part getBBox] yMin}]]
  set y_high [tcl::mathfunc::max {*}[lmap part $rams {[$part getBBox] yMax}]]
  foreach register [dict get $registers $prefix] {
    lassign [$register getLocation] x y
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    set center [expr {$x + $width / 2}]
    if {($middle < $pin_edge && $center < $middle) || ($middle > $pin_edge && $center > $middle)} {
      set x [expr {2 * $middle - $x - $width}]
    }
    set new_x [expr {min(max($x, $x_low), $x_high - $width)}]
    set new_y [expr {min(max($y, $y_low), $y_high - $height)}]
    if {[list $new_x $new_y] ne [$register getLocation]} {
      $register setLocation $new_x $new_y
      incr moved
    }
  }
}
puts "RAM-side registers moved into their own channel half: $moved"

# MEMBER REGISTERS
# Each member's registers are held to the area in front of its RAM pair: its
# half of the shared channel, the pocket beside the 256x34, and its half of
# the centre band before its column. The placer spread a member's 2,300
# clock sinks over about 160 x 140 um and drew the westmost members' write
# sides into the west band, and the leaf trees then set the insertion and
# skew. A register outside its area goes to the nearest point inside it, and
# the combinational cells stay where the placer put them.
#
# The idle report's registers stay where the placer put them. The placer
# leaves them 15 to 40 um outside the area, and moved to its edge they stood
# in one column per member, beside the read-ahead logic of the neighbouring
# member, which tripled the centre band's overflow at global route (R18).
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_bottom [$core yMax]
set south_top [$core yMin]
dict for {prefix rams} $stacks {
  foreach part $rams {
    set box [$part getBBox]
    if {[$box yMin] > $core_middle} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
      set south_top [expr {max($south_top, [$box yMax])}]
    }
  }
}
set band_middle [expr {($north_bottom + $south_top) / 2}]

proc member_areas {rams} {
  foreach part $rams {
    if {$part in $::pin_rams} {
      set data $part
    } else {
      set mark $part
    }
  }
  lassign [channel_span $data] pin_edge middle
  set data_box [$data getBBox]
  set mark_box [$mark getBBox]
  set halo $::halo_dbu
  if {$middle < $pin_edge} {
    set channel [list $middle [expr {$pin_edge - $halo}]]
    set column_far [$data_box xMax]
    set pocket_x [list [expr {[$mark_box xMax] + $halo}] $column_far]
  } else {
    set channel [list [expr {$pin_edge + $halo}] $middle]
    set column_far [$data_box xMin]
    set pocket_x [list $column_far [expr {[$mark_box xMin] - $halo}]]
  }
  set strip_x [lsort -integer [list $column_far $middle]]
  set stack_low [expr {min([$data_box yMin], [$mark_box yMin])}]
  set stack_high [expr {max([$data_box yMax], [$mark_box yMax])}]
  if {[$data_box yMin] > $::core_middle} {
    set strip_y [list $::band_middle [expr {[$mark_box yMin] - $halo}]]
    set pocket_y [list [$mark_box yMin] [expr {[$data_box yMin] - $halo}]]
  } else {
    set strip_y [list [expr {[$mark_box yMax] + $halo}] $::band_middle]
    set pocket_y [list [expr {[$data_box yMax] + $halo}] [$mark_box yMax]]
  }
  return [list \
    [list {*}$channel $stack_low $stack_high] \
    [list {*}$strip_x {*}$strip_y] \
    [list {*}$pocket_x {*}$pocket_y]]
}

proc nearest_in_areas {inst areas} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach area $areas {
    lassign $area x_low x_high y_low y_high
    set new_x [expr {min(max($x, $x_low), $x_high - $width)}]
    set new_y [expr {min(max($y, $y_low), $y_high - $height)}]
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $new_x $new_y]
    }
  }
  return $best
}

set member_areas [dict create]
dict for {prefix rams} $stacks {
  if {![regexp {g_member\\?\[([0-9]+)\\?\]} $prefix -> member]} {
    error "RAM stack $prefix carries no member index"
  }
  dict set member_areas $member [member_areas $rams]
}
set moved 0
set distance_sum 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock] || ![regexp {^u_egress\.g_member\[([0-9]+)\]\.u_member\.} $name -> member]} {
    continue
  }
  if {[string match *.u_idle_count.* $name]} {
    continue
  }
  lassign [nearest_in_areas $inst [dict get $member_areas $member]] distance new_x new_y
  if {$distance > 0} {
    $inst setLocation $new_x $new_y
    incr moved
    incr distance_sum $distance
  }
}
puts [format "Member registers moved into their member's area: %d, %.0f um in all" $moved \
  [expr {$distance_sum / double([$block getDbUnitsPerMicron])}]]

# A register found through the buffers that placement put after it or before it.
proc through_buffers {iterm direction} {
  set inst [$iterm getInst]
  set chain {}
  while {[string match BUF* [[$inst getMaster] getName]]} {
    lappend chain $inst
    if {$direction eq "in"} {
      set net [[$inst findITerm Y] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
    set next {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {($direction eq "in" && [$other isInputSignal]) || ($direction eq "out" && [$other isOutputSignal])} {
        lappend next $other
      }
    }
    if {[llength $next] != 1} {
      return [list $chain {}]
    }
    set inst [[lindex $next 0] getInst]
  }
  return [list $chain $inst]
}

# RAM INPUT REGISTERS
# The wrapper's falling-edge registers have half a period to the RAM, so
# each register that drives a RAM input goes level with its pin, at the
# channel side of the halo.
set ram_moved 0
foreach ram [concat {*}[dict values $stacks]] {
  set ram_box [$ram getBBox]
  set pins_west [expr {[$ram getOrient] in {R0 MX}}]
  foreach iterm [$ram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {[llength $drivers] != 1} {
      continue
    }
    lassign [through_buffers [lindex $drivers 0] out] buffers flop
    if {$flop eq {} || ![string match SDF* [[$flop getMaster] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach inst [list {*}$buffers $flop] {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      if {$pins_west} {
        set x [expr {[$ram_box xMin] - $halo_dbu - $width}]
      } else {
        set x [expr {[$ram_box xMax] + $halo_dbu}]
      }
      $inst setLocation $x [expr {$pin_y - $height / 2}]
    }
    incr ram_moved
  }
}
puts "RAM input registers placed level with their pins: $ram_moved"

# PORT REGISTERS
# The receive lane flops and the transmit port flops go beside their pins,
# each with its port buffer, so that the port nets stay short. R06 had
# receive flops 160 um from their pins, whose D pins missed the slew limit,
# and transmit flops up to 50 um from theirs.
set port_moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(rx_data|tx_data|tx_valid)\[} $name]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lassign [through_buffers [lindex $iterms 0] in] buffers flop
  } else {
    lassign [through_buffers [lindex $iterms 0] out] buffers flop
  }
  if {$flop eq {} || ![string match SDF* [[$flop getMaster] getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach inst [list {*}$buffers $flop] {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {[$bterm getIoType] eq "INPUT"} {
      set x [$core xMin]
    } else {
      set x [expr {[$core xMax] - $width}]
    }
    $inst setLocation $x [expr {$pin_y - $height / 2}]
  }
  incr port_moved
}
puts "Port registers placed beside their pins: $port_moved"

# SUPPLIES
# Timing-driven placement adds buffers, which need their supplies.
global_connect
check_supply_pins

estimate_parasitics -placement
report_wns
report_tns

# OUTPUT
write_db $flow_dir/5_1_gpl.odb
