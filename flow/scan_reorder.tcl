# SCAN REORDER
# Placement stitched the chains before the tree existed. Each chain keeps its
# flops and is stitched again here in the order of the clock tree, so that
# consecutive flops share a leaf buffer where they can and a chain changes
# clock branch as seldom as it can. Falling-edge flops stay at the head of
# every chain, and a lock-up latch goes in at each branch hop that remains.
set chain_file $flow_dir/scan_chains_place.txt
set chain_out $flow_dir/scan_chains.txt
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock branch of a flop is the clock gate, other clock cell or port
# that drives its clock pin through buffers and inverters alone, and its
# leaf is the cell that drives the clock pin itself.
proc scan_clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf {}
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      error "the clock pin of [$inst getName] is not connected"
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$leaf eq {} ? [$bterm getName] : $leaf}]]
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      error "the clock net [$net getName] of [$inst getName] has no driver"
    }
    set name [[$driver getInst] getName]
    if {$leaf eq {}} {
      set leaf $name
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return [list $name $leaf]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "the clock of [$inst getName] passes more than 100 buffers"
}

# CHAINS AS STITCHED
set chains [dict create]
set handle [open $chain_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^\s+(\S+) (rising|falling)$} $line -> name edge]} {
    set inst [$scan_block findInst $name]
    if {$inst eq "NULL"} {
      error "$chain_file lists $name, which is not in the database"
    }
    dict lappend chains $chain [list $inst {*}[scan_center $inst] $edge {*}[scan_clock_source $inst]]
  } elseif {![regexp {^\s+\S+ latch$} $line] && [string trim $line] ne ""} {
    error "$chain_file: line not understood: $line"
  }
}
close $handle

# OLD STITCHING
# Each chain's scan path, from the net behind the scan_in port buffer to
# the scan_out gate, is taken apart. Its lock-up latches and the hold
# buffers that repair put on it serve nothing once the chain is reordered,
# so those left without a load are removed. A buffer that also drives a
# functional pin keeps that load and stays.
set chain_sources [dict create]
set out_gates [dict create]
set scan_path_cells [dict create]
dict for {chain flops} $chains {
  set port_net [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_in\[$chain\] has no port buffer of its own"
  }
  dict set chain_sources $chain [[$port_buffer findITerm Y] getNet]
  set gate [$scan_block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    error "scan_out\[$chain\] has no scan_out_gate_$chain"
  }
  dict set out_gates $chain $gate
  foreach pin [concat [lmap flop $flops {[lindex $flop 0] findITerm SI}] [list [$gate findITerm A]]] {
    set net [$pin getNet]
    $pin disconnect
    while {$net ne "NULL" && $net ne [dict get $chain_sources $chain]} {
      set driver [scan_net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^D[HL]Lx} $master]} {
        set input D
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set input A
      } else {
        break
      }
      dict set scan_path_cells [$cell getName] $input
      set net [[$cell findITerm $input] getNet]
    }
  }
}

set removed 0
set swept 1
while {$swept} {
  set swept 0
  dict for {name input} $scan_path_cells {
    set cell [$scan_block findInst $name]
    if {$cell eq "NULL"} {
      continue
    }
    set output [[$cell findITerm [expr {$input eq "D" ? "Q" : "Y"}]] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $cell
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set swept 1
  }
}

# NEW ORDER
# Within a chain the falling-edge flops come first, then the rising-edge
# ones. Each part runs branch by branch, each branch leaf by leaf, and each
# leaf flop by flop, every step to the nearest of what is left, starting from
# the scan_in pin.
proc nearest_first {items start} {
  set order {}
  lassign $start x y
  while {[llength $items]} {
    set best 0
    set best_distance {}
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign [lrange $item 1 2] x y
  }
  return $order
}

# Groups of flops by one field, each with its centre, so that nearest_first
# can order the groups.
proc group_by {flops field} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop $field] $flop
  }
  set result {}
  dict for {key members} $groups {
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    lappend result [list $members [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  return $result
}

set new_chains [dict create]
dict for {chain flops} $chains {
  set box [[$scan_block findBTerm "scan_in\[$chain\]"] getBBox]
  set position [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set order {}
  foreach edge {falling rising} {
    set part [lsearch -all -inline -exact -index 3 $flops $edge]
    foreach branch [nearest_first [group_by $part 4] $position] {
      foreach leaf [nearest_first [group_by [lindex $branch 0] 5] $position] {
        foreach flop [nearest_first [lindex $leaf 0] $position] {
          lappend order $flop
          set position [lrange $flop 1 2]
        }
      }
    }
  }
  dict set new_chains $chain $order
}

# LOCK-UP LATCHES
# A hop between two clock branches gets a latch clocked by the launching
# flop's clock net, which holds the launched value for half a cycle: open
# low behind a rising-edge flop and open high behind a falling-edge one. A
# falling-edge flop followed by a rising-edge one has that half cycle
# already.
set lock_up_masters [dict create rising [$scan_db findMaster DLLx1_ASAP7_75t_R] falling [$scan_db findMaster DHLx1_ASAP7_75t_R]]

# STITCH
set latches 0
set leaf_hops 0
set branch_hops 0
set chain_report {}
dict for {chain order} $new_chains {
  set previous [dict get $chain_sources $chain]
  set launch {}
  set members {}
  foreach flop $order {
    set inst [lindex $flop 0]
    if {$launch ne {}} {
      if {[lindex $launch 5] ne [lindex $flop 5]} {
        incr leaf_hops
      }
      if {[lindex $launch 4] ne [lindex $flop 4]} {
        incr branch_hops
        if {!([lindex $launch 3] eq "falling" && [lindex $flop 3] eq "rising")} {
          set launch_inst [lindex $launch 0]
          set name scan_lockup_${chain}_$latches
          set latch [odb::dbInst_create $scan_block [dict get $lock_up_masters [lindex $launch 3]] $name]
          $latch setLocation {*}[$launch_inst getLocation]
          $latch setPlacementStatus PLACED
          [$latch findITerm CLK] connect [[$launch_inst findITerm CLK] getNet]
          [$latch findITerm D] connect $previous
          set previous [odb::dbNet_create $scan_block ${name}_q]
          [$latch findITerm Q] connect $previous
          lappend members "$name latch"
          incr latches
        }
      }
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $scan_block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set launch $flop
    lappend members "[$inst getName] [lindex $flop 3]"
  }
  # The scan_out gate follows the new tail. Left at the old one, it gave a
  # transmit port flop 330 um of scan wire on R08.
  set gate [dict get $out_gates $chain]
  [$gate findITerm A] connect $previous
  $gate setLocation {*}[[lindex $order end 0] getLocation]
  $gate setPlacementStatus PLACED
  lappend chain_report [list $chain [llength $order] $members]
}
puts "Scan reorder: $removed scan path cells removed, $latches lock-up latches, $leaf_hops leaf changes, $branch_hops branch changes"

# LEGALIZATION
# Only the new latches and the moved scan_out gates are off the rows.
detailed_placement
check_placement -verbose

# CHAIN FILE
set handle [open $chain_out w]
foreach entry $chain_report {
  lassign $entry chain length members
  puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
  foreach member $members {
    puts $handle "  $member"
  }
}
close $handle
