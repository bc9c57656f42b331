# Steps that the ECO stage (flow/eco.tcl), the skew ECO stage
# (flow/eco_skew.tcl), the setup ECO stage (flow/eco_setup.tcl) and the hold
# ECO stage (flow/eco_hold.tcl) share on a routed database.

# Every placed cell is locked before the edits, so that a legalisation moves
# only the new and resized cells that a stage frees. Returns the names of
# the cells that it locked.
proc lock_placed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

# Gives the cells that lock_placed_cells locked their placed status back.
proc unlock_cells {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# The incremental global route starts before the edits, because its
# callbacks crash on a resized cell otherwise (R07). The clock nets above
# the leaves stay on M6 and M7, as at global routing.
proc start_eco_global_route {} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -start_incremental
}

# Takes the wires off the named nets that have them, so that the ECO route
# loop (flow/eco_route.tcl) routes them again; special nets keep theirs.
# Returns how many nets lost their wires.
proc release_net_wires {net_names} {
  set block [ord::get_db_block]
  set released 0
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  return $released
}

# A cell's master, place, orientation and pin connections (pin, net pairs;
# special nets left out), to compare before and after an edit.
proc cell_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lappend nets [[$iterm getMTerm] getName] [$net getName]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Compares the block with cells_before (cell name to cell_record). Returns
# one entry {change name master nets} for each cell that is new, resized,
# moved, reconnected (a pin on another net) or removed, where nets holds the
# pin, net pairs of both the record before and the cell now.
proc cell_changes {cells_before} {
  set changes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set record [cell_record $inst]
    if {![dict exists $cells_before $name]} {
      lappend changes [list new $name [lindex $record 0] [lindex $record 3]]
      continue
    }
    set record_before [dict get $cells_before $name]
    dict unset cells_before $name
    if {[lindex $record 0] ne [lindex $record_before 0]} {
      set change resized
    } elseif {[lrange $record 1 2] ne [lrange $record_before 1 2]} {
      set change moved
    } elseif {[lindex $record 3] ne [lindex $record_before 3]} {
      set change reconnected
    } else {
      continue
    }
    lappend changes [list $change $name [lindex $record 0] [concat [lindex $record 3] [lindex $record_before 3]]]
  }
  dict for {name record} $cells_before {
    lappend changes [list removed $name [lindex $record 0] [lindex $record 3]]
  }
  return $changes
}
