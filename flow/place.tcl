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

# SUPPLIES
# Timing-driven placement adds buffers, which need their supplies.
global_connect
check_supply_pins

estimate_parasitics -placement
report_wns
report_tns

# OUTPUT
write_db $flow_dir/5_1_gpl.odb
