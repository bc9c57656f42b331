# MUX PHASE TRIM
# PLL A's phases at the core clock mux's output (the generated clock core at
# u_root.u_drive/Y) must both stay at 444 ps or more, so the path from the
# clk_pll_a pin to that pin may move the edges apart by at most 0.44 ps at
# SS, TT and FF (doc/clock_mux_phase.rst). The balance rests on the sizes
# and threshold voltages of the four cells on that path and on their wires,
# so every rebuilt layout moves it: R19's final database read a high phase
# of 443.9 ps at TT in make check-switch.
#
# This stage times that path on the routed and extracted database of the
# stage before it (ECO_MUX_SOURCE, with its extraction ECO_MUX_SPEF) and
# trims it by the masters of its four cells: the PLL A port buffer
# (clock_port_buffer_clk_pll_a) and the side A clock gate
# (u_side_a.u_gate.u_icg) in several sizes, and the root cells u_join and
# u_drive in their own size, each in three threshold voltages (1,944 sets).
# The steps, chosen by ECO_MUX_STEP:
# - measure: in a session that loads only FLOW_CORNER's Liberty, with the
#   wires read first and pll_a as the only clock on its pin, driven as the
#   constraints drive every input, the rising and falling arrival at the mux
#   output for every set of masters, written to eco_mux/phase_CORNER.tsv.
#   The high phase is the falling arrival less the rising one. For the
#   present set these equal the switch simulation's phases to 0.1 ps on
#   R19b's final database (444.03 / 443.89 / 444.34 ps at SS / TT / FF,
#   against 444.0 / 443.9 / 444.3 ps simulated).
# - apply: reads the three tables and keeps the cells as they are where
#   both phases have ECO_MUX_MARGIN ps (default 0.2) over 444 ps at every
#   corner. Otherwise it takes the set with the largest least margin among
#   those that move the rising arrival by at most ECO_MUX_MAX_SHIFT ps
#   (default 4) at any corner, so that the tree's insertion and the port
#   timing move little, swaps the masters, legalises the cells that changed
#   size with every other cell locked, and releases their nets' wires for
#   the ECO route loop (flow/eco_route.tcl, in the folder eco_mux/). It
#   fails if no set has a margin of 0 or more. On R19b the best set within
#   4 ps had 0.11 ps, at TT, and no set had more than 0.2 ps: the phase at
#   TT is the one that every set leaves shortest.
# - report: on the routed result (eco_mux/8_eco.odb with its extraction), at
#   FLOW_CORNER, the phases again; it fails on a phase under 444 ps.
# - timing: on the routed result, in the mode ECO_MUX_MODE at FLOW_CORNER,
#   with the wires read before the SDC, the worst setup at SS or the worst
#   hold at TT and FF; it fails on a miss.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl
set work_dir $flow_dir/eco_mux
set step $::env(ECO_MUX_STEP)
foreach {name variable default} {margin ECO_MUX_MARGIN 0.2 max_shift ECO_MUX_MAX_SHIFT 4.0} {
  set $name [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
set period 888.889
set limit 444.0
set mux_output u_clock_control.u_core_mux.u_root.u_drive/Y
# The cells of the path, each with the masters it may take: the port buffer
# and the side A gate in several sizes, the root cells in their own size.
set trim_cells {
  clock_port_buffer_clk_pll_a
  u_clock_control.u_core_mux.u_side_a.u_gate.u_icg
  u_clock_control.u_core_mux.u_root.u_join
  u_clock_control.u_core_mux.u_root.u_drive
}
set trim_sizes {
  {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC}
  {NOR3x1}
  {NOR2x2}
}
set trim_masters {}
foreach sizes $trim_sizes {
  set masters {}
  foreach size $sizes {
    foreach vt {R L SL} {
      lappend masters ${size}_ASAP7_75t_$vt
    }
  }
  lappend trim_masters $masters
}
set trim_sets 1
foreach masters $trim_masters {
  set trim_sets [expr {$trim_sets * [llength $masters]}]
}

if {$step in {report timing}} {
  set source_db $work_dir/8_eco.odb
  set spef $work_dir/reports/8_eco.spef
} else {
  set source_db $::env(ECO_MUX_SOURCE)
  set spef $::env(ECO_MUX_SPEF)
}
foreach file [list $source_db $spef] {
  if {![file exists $file]} {
    error "Mux trim: $file does not exist"
  }
}
file mkdir $work_dir/reports

# PHASES
# pll_a alone, as the switch simulation drives it: the other clock pins
# still load the root through their gates, and their slews still merge at
# the root's first cell, but they carry no clock whose arrivals would mix
# with PLL A's at the mux output.
proc read_phase_session {} {
  global source_db spef
  read_stage_db $source_db
  read_spef $spef
  create_clock -name pll_a -period $::period [get_ports clk_pll_a]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
  set_propagated_clock [all_clocks]
  sta::find_timing 1
}
# The rising and falling arrival at the mux output, in ps.
proc mux_arrivals {} {
  set pin [get_pins $::mux_output]
  set values {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      error "Mux trim: $::mux_output has no $property"
    }
    lappend values $value
  }
  return $values
}
proc master_of {name} {
  return [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

# Times every set of masters, one cell changed at a time, and writes a line
# for each set: its masters, the rising and falling arrival and the high
# phase.
proc time_sets {handle depth chosen} {
  if {$depth == [llength $::trim_cells]} {
    lassign [mux_arrivals] rise fall
    puts $handle [format "%s %.4f %.4f %.4f" [join $chosen " "] $rise $fall [expr {$fall - $rise}]]
    return
  }
  set cell [get_cells [lindex $::trim_cells $depth]]
  foreach master [lindex $::trim_masters $depth] {
    if {[get_property $cell ref_name] ne $master} {
      replace_cell $cell [get_lib_cells $master]
    }
    time_sets $handle [expr {$depth + 1}] [concat $chosen [list $master]]
  }
}

if {$step eq "measure"} {
  read_phase_session
  set now [lmap name $trim_cells {master_of $name}]
  foreach name $trim_cells {
    [[ord::get_db_block] findInst $name] setDoNotTouch 0
  }
  set table $work_dir/phase_$flow_corner.tsv
  set handle [open $table.part w]
  puts $handle "# masters of [join $trim_cells {, }], rise_ps fall_ps high_ps; $flow_corner; now [join $now { }]"
  time_sets $handle 0 {}
  close $handle
  file rename -force $table.part $table
  puts "Mux trim: $flow_corner, $trim_sets sets timed, written to $table"
  exit
}

if {$step eq "report"} {
  read_phase_session
  lassign [mux_arrivals] rise fall
  set high [expr {$fall - $rise}]
  set low [expr {$period - $high}]
  puts [format "Mux trim routed, %s: %s, high %.2f ps, low %.2f ps, rising arrival %.2f ps" $flow_corner \
    [join [lmap name $trim_cells {master_of $name}] " "] $high $low $rise]
  if {$high < $limit || $low < $limit} {
    error [format "Mux trim: a phase under %.0f ps at %s after the route (high %.2f, low %.2f)" $limit $flow_corner $high $low]
  }
  exit
}

if {$step eq "timing"} {
  read_stage_db $source_db
  read_spef $spef
  set ::clock_tree_built 1
  set mode $::env(ECO_MUX_MODE)
  read_mode_sdc $mode
  if {$flow_corner eq "SS"} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set check setup
  } else {
    set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
    set check hold
  }
  if {$path eq ""} {
    error "Mux trim: no $check path in $mode at $flow_corner"
  }
  set slack [get_property $path slack]
  puts [format "Mux trim routed, %s at %s: worst %s %.2f ps at %s" $mode $flow_corner $check $slack \
    [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    error "Mux trim: $mode misses $check at $flow_corner after the route"
  }
  exit
}

if {$step ne "apply"} {
  error "Mux trim: unknown ECO_MUX_STEP $step"
}

# CHOICE
set corners {SS TT FF}
set phases [dict create]
foreach corner $corners {
  set table $work_dir/phase_$corner.tsv
  if {![file exists $table]} {
    error "Mux trim: $table does not exist"
  }
  set handle [open $table]
  set rows 0
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    set cells [llength $trim_cells]
    if {[llength $line] != $cells + 3} {
      error "Mux trim: unread line in $table: $line"
    }
    lassign [lrange $line $cells end] rise fall high
    dict set phases [lrange $line 0 [expr {$cells - 1}]] $corner [list $rise $high]
    incr rows
  }
  close $handle
  if {$rows != $trim_sets} {
    error "Mux trim: $table has $rows sets"
  }
}
read_stage_db $source_db
set block [ord::get_db_block]
set now [lmap name $trim_cells {master_of $name}]
if {![dict exists $phases $now]} {
  error "Mux trim: the present set $now is not among the timed ones"
}
# The least margin of a set over both phases and every corner, and the
# largest move of its rising arrival from the present set's.
proc set_margin {choice} {
  set least 1e9
  foreach corner $::corners {
    set high [lindex [dict get $::phases $choice $corner] 1]
    set least [expr {min($least, $high - $::limit, $::period - $high - $::limit)}]
  }
  return $least
}
proc set_shift {choice} {
  set most 0.0
  foreach corner $::corners {
    set shift [expr {[lindex [dict get $::phases $choice $corner] 0] - [lindex [dict get $::phases $::now $corner] 0]}]
    set most [expr {max($most, abs($shift))}]
  }
  return $most
}
proc describe {choice} {
  set text [join $choice " + "]
  foreach corner $::corners {
    append text [format ", %s high %.2f ps" $corner [lindex [dict get $::phases $choice $corner] 1]]
  }
  return [format "%s, least margin %.2f ps, rising arrival moved by up to %.2f ps" $text [set_margin $choice] [set_shift $choice]]
}
puts "Mux trim: now [describe $now]"

file delete -force $work_dir/8_eco.odb $work_dir/reports/8_eco.spef
if {[set_margin $now] >= $margin} {
  puts "Mux trim: the present set has $margin ps at every corner, $source_db passes on unchanged"
  file copy -force $source_db $work_dir/8_eco.odb
  file copy -force $spef $work_dir/reports/8_eco.spef
  exit
}
set best ""
foreach choice [dict keys $phases] {
  if {[set_shift $choice] > $max_shift} {
    continue
  }
  if {$best eq "" || [set_margin $choice] > [set_margin $best]} {
    set best $choice
  }
}
if {$best eq "" || [set_margin $best] < 0} {
  error "Mux trim: no set within $max_shift ps of arrival keeps both phases at $limit ps"
}
puts "Mux trim: chosen [describe $best]"

# EDIT
# The fillers are taken out, every placed cell is locked, and only the cells
# that changed size are legalised, as in the other ECO stages.
remove_fillers
set locked_cells [lock_placed_cells]
start_eco_global_route
set changed_nets [dict create]
foreach name $trim_cells master $best {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq $master} {
    continue
  }
  set before [[$inst getMaster] getName]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "Mux trim: $name cannot take $master"
  }
  $inst setDoNotTouch $kept
  # Another threshold voltage of the same size has the same layout, so the
  # cell keeps its place and its wires.
  if {[regsub {_ASAP7_75t_[A-Z]+$} $master {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $before {}]} {
    continue
  }
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
detailed_placement
unlock_cells $locked_cells
check_placement
set released [release_net_wires [dict keys $changed_nets]]
puts "Mux trim: [dict size $changed_nets] nets changed, $released of them with their wires taken out"
global_route -end_incremental -allow_congestion -verbose

# The supply nets stay special, as in the route stage (DRT-0305).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net setSpecial
  }
}
write_db $work_dir/8_0_eco_released.odb
