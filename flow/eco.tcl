source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/cts_repair.tcl
read_stage_db $flow_dir/7_route.odb
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_mode_sdc func_a
check_constraints

# PARASITICS
# Timing is judged on the wires extracted from the routed database, so that
# the repair sees what sign-off sees.
read_spef $flow_dir/reports/7_route.spef
report_stage_timing

# CELLS BEFORE THE ECO
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The same repairs as after global routing, now on extracted wires. Cells
# that were not touched are locked, so that legalisation moves only the
# new and resized ones.
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# The incremental global route starts before the repairs, because its
# callbacks crash on a resized cell otherwise (R07). Its routes do not reach
# every pin of a routed database, so the setup repair only resizes and
# swaps: rebuffering stopped on RSZ-0074, and buffer removal crashed in its
# slew estimate.
global_route -start_incremental
unset_dont_use [get_lib_cells $::slvt_repair_cells]
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning
set_dont_use $::dont_use_cells
repair_timing -hold -hold_margin 10
report_stage_timing
repair_scan_hold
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
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# NETS TO ROUTE AGAIN
# A net is routed again when one of its cells is new, resized or moved.
# Removed cells leave their nets to the incremental global route.
set changed_nets [dict create]
set changed_cells 0
set changed_insts {}
set change_count [dict create new 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $cells_before $name]} {
    dict incr change_count new
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    dict incr change_count resized
  } elseif {[dict get $cells_before $name] ne $now} {
    dict incr change_count moved
  } else {
    continue
  }
  incr changed_cells
  lappend changed_insts $inst
}

# NEIGHBOURS
# A new or resized cell can take the access point of a pin beside it, and
# the router then stops on that untouched net (DRT-1231, seen on R05 at a
# scan enable pin next to a hold buffer). The nets of every cell within one
# micron of a changed cell, in its row, are routed again as well.
set bin_width 5000
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key [list [$box yMin] [expr {[$box xMin] / $bin_width}]]
  dict lappend row_cells $key $inst
}
set reach 1000
set neighbours [dict create]
foreach inst $changed_insts {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $reach}]
  set x_high [expr {[$box xMax] + $reach}]
  for {set bin [expr {$x_low / $bin_width - 1}]} {$bin <= $x_high / $bin_width} {incr bin} {
    set key [list [$box yMin] $bin]
    if {![dict exists $row_cells $key]} {
      continue
    }
    foreach other [dict get $row_cells $key] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= $x_low && [$other_box xMin] <= $x_high} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "ECO: [dict get $change_count new] cells new, [dict get $change_count resized] resized and [dict get $change_count moved] moved, [dict size $neighbours] cells with their neighbours, [dict size $changed_nets] nets to route again"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The hold buffers of R05's trial left an overflow of one on M2, which the
# detailed router settles.
global_route -end_incremental -allow_congestion -verbose

# DETAILED ROUTE
# The supply nets stay special, as in the route stage (DRT-0305).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net setSpecial
  }
}
# The router can still stop on a pin without an access point on a net that
# was left routed (DRT-1231). The wires of that cell's nets and of its
# neighbours' nets are then taken out as well, and the router runs again
# on their guides, at most three times.
proc release_cell_nets {inst} {
  set box [$inst getBBox]
  set released 0
  foreach other [$::block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box xMax] < [$box xMin] - $::reach ||
        [$other_box xMin] > [$box xMax] + $::reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr released
      }
    }
  }
  return $released
}

if {$changed_cells > 0} {
  for {set attempt 1} {1} {incr attempt} {
    set route_log $flow_dir/reports/8_eco_route_$attempt.log
    if {![catch {tee -file $route_log {detailed_route -output_drc $flow_dir/reports/8_eco_drc.rpt -verbose 1}} message]} {
      break
    }
    set handle [open $route_log]
    set route_output [read $handle]
    close $handle
    if {$attempt == 3 || ![regexp {Pin (\S+)/[^/ ]+ does not have access point} $route_output -> pin_inst_name]} {
      error $message
    }
    set pin_inst [$block findInst [string map {\\ {}} $pin_inst_name]]
    if {$pin_inst eq "NULL"} {
      error $message
    }
    puts "ECO: the router stopped at $pin_inst_name without an access point; [release_cell_nets $pin_inst] nets around it are routed again"
  }
  puts "Router violations after the ECO: [detailed_route_num_drvs]"
}

# FILLERS
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supply_pins

# OUTPUT
write_db $flow_dir/8_eco.odb

# TIMING AFTER THE ECO
# Extraction drops the router's patches, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/reports/8_eco.spef
read_spef $flow_dir/reports/8_eco.spef
report_stage_timing
