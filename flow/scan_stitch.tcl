# SETTINGS
set scan_chains 16
if {[info exists ::env(SCAN_CHAINS)]} {
  set scan_chains $::env(SCAN_CHAINS)
}
set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# A port's net, or the net behind its port buffer when placement added one.
proc port_side_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan stitching needs the port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# A new cell placed at a location, to be legalized at the end.
proc place_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock branch of a flop is the clock gate, other clock cell or port
# that drives its clock pin through buffers and inverters alone.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      error "the clock pin of [$inst getName] is not connected"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "the clock net [$net getName] of [$inst getName] has no driver"
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "the clock of [$inst getName] passes more than 100 buffers"
}

# SCAN FLOPS
# Only the flops that the scan stage swapped are stitched. Synchronizers and
# the clock mux flops keep their kit cells and stay out of every chain.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    set edge falling
  } elseif {[string match SDFH* $master]} {
    set edge rising
  } else {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan flop [$inst getName] is not placed"
  }
  lappend flops [list $inst {*}[center $inst] $edge [clock_branch $inst]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops for $scan_chains chains"
}

# PORTS BY POSITION
# Chain i runs from scan_in[i] to scan_out[i]. The chains take the strips of
# flops from west to east in the order of their scan_in pins, so every chain
# starts and ends near its pins.
set port_order {}
for {set index 0} {$index < $scan_chains} {incr index} {
  foreach prefix {scan_in scan_out} {
    if {[$block findBTerm "$prefix\[$index\]"] eq "NULL"} {
      error "the netlist has no port $prefix\[$index\]"
    }
  }
  set x $index
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  if {[$box xMax] > 0} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  lappend port_order [list $index $x]
}
set port_order [lsort -integer -index 1 $port_order]

# CHAIN ORDER
# Every chain starts with falling-edge flops, because a falling-edge flop
# behind a rising-edge one would take the value shifted in the same cycle.
# The falling-edge flops sit only in the RAM wrappers, so they are dealt out
# on their own, in equal groups, ahead of the rising-edge flops, which are
# cut into equal groups too. Both lists run branch by branch, the branches
# from west to east and each one's flops from west to east, so that a chain
# changes clock branch only where its share of the list does. Each run of
# one branch within a chain goes up its west half and down its east half.
proc serpentine {flops} {
  set middle [lindex [lsort -integer -index 1 $flops] [expr {[llength $flops] / 2}] 1]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  return [list {*}[lsort -integer -index 2 $west] {*}[lsort -integer -decreasing -index 2 $east]]
}

proc by_branch {flops} {
  set members [dict create]
  foreach flop [lsort -integer -index 1 $flops] {
    dict lappend members [lindex $flop 4] $flop
  }
  set order {}
  dict for {branch group} $members {
    set sum 0
    foreach flop $group {
      incr sum [lindex $flop 1]
    }
    lappend order [list $branch [expr {$sum / [llength $group]}]]
  }
  set result {}
  foreach entry [lsort -integer -index 1 $order] {
    lappend result {*}[dict get $members [lindex $entry 0]]
  }
  return $result
}

proc branch_runs {flops} {
  set runs {}
  set run {}
  foreach flop $flops {
    if {[llength $run] && [lindex $run end 4] ne [lindex $flop 4]} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
  }
  if {[llength $run]} {
    lappend runs $run
  }
  set result {}
  foreach run $runs {
    lappend result {*}[serpentine $run]
  }
  return $result
}

set falling {}
set rising {}
foreach flop $flops {
  if {[lindex $flop 3] eq "falling"} {
    lappend falling $flop
  } else {
    lappend rising $flop
  }
}
if {[llength $falling] < $scan_chains} {
  error "only [llength $falling] falling-edge scan flops for $scan_chains chain heads"
}
set falling [by_branch $falling]
set rising [by_branch $rising]

set chains {}
for {set strip_index 0} {$strip_index < $scan_chains} {incr strip_index} {
  set order {}
  foreach group [list $falling $rising] {
    set count [llength $group]
    set first [expr {$strip_index * $count / $scan_chains}]
    set last [expr {($strip_index + 1) * $count / $scan_chains - 1}]
    lappend order {*}[branch_runs [lrange $group $first $last]]
  }
  dict set chains [lindex $port_order $strip_index 0] $order
}

# LOCK-UP LATCHES
# A hop between two clock branches gets a latch clocked by the launching
# flop's clock, which holds the launched value for half a cycle, so the
# capturing flop may be clocked up to half a cycle later than the launching
# one. A rising-edge flop takes a latch open while its clock is low, and a
# falling-edge flop one open while its clock is high. A falling-edge flop
# followed by a rising-edge one has that half cycle already.
set lock_up_masters [dict create rising [$db findMaster DLLx1_ASAP7_75t_R] falling [$db findMaster DHLx1_ASAP7_75t_R]]
set lock_up_count 0

proc lock_up_needed {launch capture} {
  if {$launch eq {} || [lindex $launch 4] eq [lindex $capture 4]} {
    return 0
  }
  return [expr {!([lindex $launch 3] eq "falling" && [lindex $capture 3] eq "rising")}]
}

proc lock_up_latch {chain launch data_net} {
  set launch_inst [lindex $launch 0]
  set name "scan_lockup_${chain}_$::lock_up_count"
  incr ::lock_up_count
  set latch [place_cell [dict get $::lock_up_masters [lindex $launch 3]] $name {*}[center $launch_inst]]
  [$latch findITerm CLK] connect [[$launch_inst findITerm CLK] getNet]
  [$latch findITerm D] connect $data_net
  set output [odb::dbNet_create $::block "${name}_q"]
  [$latch findITerm Q] connect $output
  return [list $latch $output]
}

# STITCH
# Every scan port gets a buffer of its own, as the other ports have from
# placement, unless placement gave it one already.
set test_mode_net [port_side_net test_mode]
set chain_report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in_name "scan_in\[$chain\]"
  set scan_out_name "scan_out\[$chain\]"
  set order [dict get $chains $chain]
  set head [lindex $order 0 0]
  set tail [lindex $order end 0]

  set previous [port_side_net $scan_in_name]
  if {$previous eq [[$block findBTerm $scan_in_name] getNet]} {
    set buffer [place_cell $buffer_master "scan_in_buffer_$chain" {*}[center $head]]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $buffered
    set previous $buffered
  }

  set members {}
  set launch {}
  foreach flop $order {
    set inst [lindex $flop 0]
    if {[lock_up_needed $launch $flop]} {
      lassign [lock_up_latch $chain $launch $previous] latch previous
      lappend members "[$latch getName] latch"
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
    set launch $flop
    lappend members "[$inst getName] [lindex $flop 3]"
  }

  # The RTL ties scan_out low. Its tie cell gives way to a gate that passes
  # the chain only in test mode, so scan_out stays low in functional mode.
  set port_net [[$block findBTerm $scan_out_name] getNet]
  set out_net $port_net
  set driver [net_driver $out_net]
  while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set out_net [[$driver findITerm A] getNet]
    set driver [net_driver $out_net]
  }
  if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "$scan_out_name is not tied low behind its buffer, so it was stitched already or the RTL changed"
  }
  odb::dbInst_destroy $driver
  set gate [place_cell $gate_master "scan_out_gate_$chain" {*}[center $tail]]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  if {$out_net eq $port_net} {
    set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    set buffer [place_cell $buffer_master "scan_out_buffer_$chain" {*}[center $tail]]
    [$buffer findITerm A] connect $out_net
    [$buffer findITerm Y] connect $port_net
  }
  [$gate findITerm Y] connect $out_net

  lappend chain_report [list $chain $scan_in_name $scan_out_name [llength [lsearch -all -inline -not $members "* latch"]] $members]
}

# LEGALIZE NEW CELLS
detailed_placement

# CHAIN FILE
# One line a flop or lock-up latch, in shift order from scan_in to scan_out,
# for the scan shift simulation and the placement checks. The length counts
# the flops alone, since a lock-up latch adds no shift cycle.
set lengths {}
set handle [open $flow_dir/scan_chains_place.txt w]
foreach entry $chain_report {
  lassign $entry chain scan_in_name scan_out_name length members
  lappend lengths $length
  puts $handle "chain $chain $scan_in_name $scan_out_name $length"
  foreach member $members {
    puts $handle "  $member"
  }
}
close $handle
puts "scan chains: $scan_chains, flops $flop_count, lengths [lsort -integer -unique $lengths], lock-up latches $lock_up_count"
