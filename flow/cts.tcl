source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/cts_repair.tcl
read_stage_db $flow_dir/5_place.odb
set block [ord::get_db_block]

# CONSTRAINTS
read_mode_sdc func_a
check_constraints

# CLOCK CELLS
# The mux gates, the member gates and the ring test mux move to SLVT and a
# stronger drive, because their delay is in every core and ring latency.
# Each is matched by its place in the clock control, not by its cell. The
# PLL side gates take the size whose fall and rise delays cancel those of
# the port buffer and the mux root, so that PLL A keeps equal phases at the
# mux output. The root cells come from the RTL.
set clock_cells {
  u_clock_control.u_core_mux.u_side_*.u_gate.u_icg ICGx6p67DC_ASAP7_75t_SL
  u_clock_control.u_core_mux.u_scan_gate.u_icg     ICGx2_ASAP7_75t_SL
  u_clock_control.g_member*.u_gate.u_icg           ICGx8DC_ASAP7_75t_SL
  u_clock_control.u_ring_mux.u_mux                 AO22x2_ASAP7_75t_SL
}
foreach {pattern master_name} $clock_cells {
  set master [[ord::get_db] findMaster $master_name]
  set swapped 0
  foreach inst [get_cells $pattern] {
    [sta::sta_to_db_inst $inst] swapMaster $master
    incr swapped
  }
  if {$swapped == 0} {
    error "No clock cell matches $pattern"
  }
}

# RAM CLOCK PINS
# The tree builder puts the RAMs on a macro tree of their own and clocks
# them well before their flops. Their clock pins are taken off the tree
# here and hung on the register tree after it is built.
set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend ram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
if {[llength $ram_clock_pins] == 0} {
  error "No RAM clock pin found"
}

# TRUNK
# The trunk ends in the middle of the die, where every branch leaves from
# one point: a buffer for each member gate and for each region of the
# shared logic. The trunk, and any clock input whose loads lie far from its
# pin, run through a chain of repeaters, up the channel first and then
# across.
set core_box [$block getCoreArea]
set centre_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set centre_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]

set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set repeater_step [expr {110 * [$block getDbUnitsPerMicron]}]
set repeaters 0

proc net_source {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "Net [$net getName] has no driver"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The net that reaches the loads, which is the net itself when they are
# within one step of its source.
proc repeat_net {net to_x to_y {step {}}} {
  if {$step eq {}} {
    set step $::repeater_step
  }
  lassign [net_source $net] from_x from_y
  set rise [expr {$to_y - $from_y}]
  set run [expr {$to_x - $from_x}]
  set length [expr {abs($rise) + abs($run)}]
  set hops [expr {int(ceil(double($length) / $step))}]
  if {$hops < 2} {
    return $net
  }
  set loads [net_loads $net]
  set current $net
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set travel [expr {$length * $hop / $hops}]
    if {$travel <= abs($rise)} {
      set x $from_x
      set y [expr {$from_y + ($rise < 0 ? -$travel : $travel)}]
    } else {
      set x [expr {$from_x + ($run < 0 ? -1 : 1) * ($travel - abs($rise))}]
      set y $to_y
    }
    set name clock_repeater_[incr ::repeaters]
    set repeater [odb::dbInst_create $::block $::repeater_master $name]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set next [odb::dbNet_create $::block ${name}_net]
    $next setSigType CLOCK
    [$repeater findITerm A] connect $current
    [$repeater findITerm Y] connect $next
    set current $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $current
  }
  return $current
}

proc load_centre_of {loads} {
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc load_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [net_loads $net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# PORT BUFFERS
# The placement stage buffers no clock input, so each PLL pin met the clock
# mux's gate with only a wire between (sign-off's port_buffers failed on
# R06). Each PLL pin now drives one buffer at the pin, and the buffer drives
# the mux side and any repeaters after it. The two sides get the same
# buffer, so that the mux sees the same delay from either PLL.
set port_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach port {clk_pll_a clk_pll_b} {
  set net [[$block findBTerm $port] getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 0} {
    error "Clock port $port drives no cell"
  }
  set buffer [odb::dbInst_create $block $port_buffer_master clock_port_buffer_$port]
  $buffer setLocation {*}[net_source $net]
  $buffer setPlacementStatus PLACED
  set buffered_net [odb::dbNet_create $block clock_port_buffer_${port}_net]
  $buffered_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  puts "Port buffer on $port: [llength $loads] loads"
}

foreach net [list [[$block findBTerm clk_pll_a] getNet] [[$block findBTerm clk_pll_b] getNet] \
    [[$block findBTerm clk_scan] getNet]] {
  if {[llength [net_loads $net]] == 1 && [string match clock_port_buffer_* [[[lindex [net_loads $net] 0] getInst] getName]]} {
    set net [[[[lindex [net_loads $net] 0] getInst] findITerm Y] getNet]
  }
  repeat_net $net {*}[load_centre $net]
}
# MUX PHASE BALANCE
# Repair must neither resize nor buffer the balanced mux cells, since any
# change to them or to the net between the root cells skews the phases of
# PLL A. The root cells are protected from placement on, and the side
# gates once their port buffers are in.
set_dont_touch [get_cells u_clock_control.u_core_mux.u_side_*.u_gate.u_icg]

set root_net [[[$block findInst u_clock_control.u_core_mux.u_root.u_drive] findITerm Y] getNet]
set trunk_net [repeat_net $root_net $centre_x $centre_y]
puts "Clock repeaters: $repeaters, trunk ends on [$trunk_net getName]"

# SHARED LOGIC REGIONS
# The shared flops lie in three groups: the receive port, crossbar and
# counters in the west band, the transmit port along the east edge, and the
# aligner in the centre band. One tree over all of them spans the die and
# ends in leaf runs of up to 130 um to both edges. Each band half and the
# centre get a net of their own instead, fed from the trunk end by a branch
# buffer and repeaters to the middle of its flops.
set ram_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set west_edge [tcl::mathfunc::min {*}[lmap box $ram_boxes {$box xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $ram_boxes {$box xMax}]]

proc shared_region {inst} {
  lassign [$inst getLocation] x y
  set half [expr {$y < $::centre_y ? "south" : "north"}]
  if {$x < $::west_edge} {
    return west_$half
  }
  if {$x > $::east_edge} {
    return east_$half
  }
  return centre
}

set region_loads [dict create]
foreach iterm [net_loads $trunk_net] {
  set inst [$iterm getInst]
  if {![string match u_clock_control.g_member*.u_gate.u_icg [$inst getName]]} {
    dict lappend region_loads [shared_region $inst] $iterm
  }
}
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set shared_nets {}
set shared_names [dict create]
dict for {region loads} $region_loads {
  set feed [odb::dbInst_create $block $branch_master clock_branch_$region]
  $feed setLocation $centre_x $centre_y
  $feed setPlacementStatus PLACED
  set region_net [odb::dbNet_create $block clock_shared_${region}_net]
  $region_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $region_net
  }
  [$feed findITerm A] connect $trunk_net
  [$feed findITerm Y] connect $region_net
  set tree_net [repeat_net $region_net {*}[load_centre $region_net]]
  lappend shared_nets $tree_net
  dict set shared_names $tree_net clock_shared_$region
  puts "Shared region $region: [llength $loads] sinks on [$tree_net getName]"
}

# MEMBER GATES
# Each member gate is an ICGx8DC beside the trunk repeater nearest to its
# member. The gates of the south members hang on the first repeater, 75 um
# short of the trunk end, so that their clock does not run up to the middle
# of the die and back. They are fed by a tap buffer there, because the four
# gate inputs (24 fF) on the repeater itself slowed the trunk by 9 ps. The gates were ICGx4
# between the groups of their members, fed by branch buffers, and drove up
# to 180 um of wire to the group roots (about 67 ps at SS).
set hub_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
[[net_driver $trunk_net] getInst] swapMaster $hub_master
set trunk_nodes {}
set taps [dict create]
set node_net $root_net
while {$node_net ne $trunk_net} {
  set repeater [[lindex [net_loads $node_net] 0] getInst]
  set node_net [[$repeater findITerm Y] getNet]
  lappend trunk_nodes $repeater $node_net
}

# MEMBER TREES
# A member's flops fill its RAM column, and some lie towards the crossbar
# or the aligner, up to 130 um away. Its rising-edge sinks are split into
# six groups of about 350 by a k-means on their locations, small enough
# for a root to drive the leaves without a level between. The gate drives
# a hub buffer in the middle of the group centres, and the hub drives a
# root buffer at the centre of each group.
proc split_loads {loads count} {
  set points [lmap iterm $loads {[$iterm getInst] getLocation}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]

  # Starting centres on a grid of strips, so that a large count starts
  # spread over the area and not along one line.
  set columns [expr {max(1, min($count, round(sqrt($count * double($width) / $height))))}]
  set by_x [lsort -integer -index 0 $points]
  set centres {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $by_x] / $columns}]
    set last [expr {($column + 1) * [llength $by_x] / $columns - 1}]
    set strip [lsort -integer -index 1 [lrange $by_x $first $last]]
    set share [expr {($column + 1) * $count / $columns - $column * $count / $columns}]
    for {set index 0} {$index < $share} {incr index} {
      lappend centres [lindex $strip [expr {int(($index + 0.5) * [llength $strip] / $share)}]]
    }
  }
  for {set pass 0} {$pass < 16} {incr pass} {
    array unset group
    array unset sum
    for {set index 0} {$index < $count} {incr index} {
      set group($index) {}
      set sum(x$index) 0
      set sum(y$index) 0
    }
    foreach iterm $loads point $points {
      lassign $point x y
      set best 0
      set best_distance {}
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lappend group($best) $iterm
      incr sum(x$best) $x
      incr sum(y$best) $y
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      set members [llength $group($index)]
      if {$members == 0} {
        lappend moved [lindex $centres $index]
      } else {
        lappend moved [list [expr {$sum(x$index) / $members}] [expr {$sum(y$index) / $members}]]
      }
    }
    set centres $moved
  }
  set groups {}
  set kept {}
  for {set index 0} {$index < $count} {incr index} {
    if {[llength $group($index)]} {
      lappend groups $group($index)
      lappend kept [lindex $centres $index]
    }
  }
  return [list $groups $kept]
}

# GROUP TREES
# The tree builder gave a falling-edge group of 150 flops a root, a level of
# buffers with three loads each, and the leaves, in the larger groups a
# BUFx12f drove eleven leaves over 80 um, and one leaf of the east edge
# reached a flop 104 um away. Each group is built here instead: a BUFx12f
# leaf over each cluster of about 24 sinks, found by k-means, and levels of
# BUFx16f over clusters of eight until the root drives at most 24. A
# BUFx24 root drives 24 leaves faster than a root, a BUFx16f level and the
# leaves (about 67 ps in a group of 849).
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set middle_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc clock_buffer {master name location input_net loads} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

proc build_group_tree {net name} {
  set loads [net_loads $net]
  set count [expr {int(ceil([llength $loads] / 24.0))}]
  lassign [split_loads $loads $count] clusters centres
  set inputs {}
  set index 0
  foreach cluster $clusters centre $centres {
    set leaf [clock_buffer $::leaf_master ${name}_leaf_$index $centre $net $cluster]
    lappend inputs [$leaf findITerm A]
    incr index
  }
  set level 0
  while {[llength $inputs] > 24} {
    set count [expr {int(ceil([llength $inputs] / 8.0))}]
    lassign [split_loads $inputs $count] clusters centres
    set inputs {}
    set index 0
    foreach cluster $clusters centre $centres {
      set middle [clock_buffer $::middle_master ${name}_level_${level}_$index $centre $net $cluster]
      lappend inputs [$middle findITerm A]
      incr index
    }
    incr level
  }
}

set falling_sinks [dict create]
foreach pin [all_registers -fall_clock core -clock_pins] {
  dict set falling_sinks [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
# A member gate drives at most 100 um of wire to its hub. On R09's first
# global route with the clock on M6 and M7, member 7's gate drove 121 um to
# its hub in one hop, 89 ps against 57 ps in the placement estimate.
set member_step [expr {100 * [$block getDbUnitsPerMicron]}]
set feed_step [expr {120 * [$block getDbUnitsPerMicron]}]
set member_nets {}
foreach gate [get_cells u_clock_control.g_member*.u_gate.u_icg] {
  set gate_inst [sta::sta_to_db_inst $gate]
  set gated_net [[$gate_inst findITerm GCLK] getNet]
  regexp {g_member\\?\[([0-9]+)\\?\]} [$gate_inst getName] -> member
  set rising {}
  set falling {}
  foreach iterm [net_loads $gated_net] {
    if {[dict exists $falling_sinks [[$iterm getInst] getName]]} {
      lappend falling $iterm
    } else {
      lappend rising $iterm
    }
  }
  lassign [split_loads $rising 6] groups centres

  # A group of more than 576 sinks would need a level between its root and
  # the leaves (member 0 had one of 849), so it is split in two.
  set split_groups {}
  set split_centres {}
  foreach group $groups centre $centres {
    if {[llength $group] > 576} {
      lassign [split_loads $group 2] halves half_centres
      lappend split_groups {*}$halves
      lappend split_centres {*}$half_centres
    } else {
      lappend split_groups $group
      lappend split_centres $centre
    }
  }
  set groups $split_groups
  set centres $split_centres
  set hub_points $centres
  if {[llength $falling]} {
    lappend hub_points [load_centre_of $falling]
  }
  set hub_xs [lmap centre $hub_points {lindex $centre 0}]
  set hub_ys [lmap centre $hub_points {lindex $centre 1}]
  set hub_x [expr {([tcl::mathfunc::min {*}$hub_xs] + [tcl::mathfunc::max {*}$hub_xs]) / 2}]
  set hub_y [expr {([tcl::mathfunc::min {*}$hub_ys] + [tcl::mathfunc::max {*}$hub_ys]) / 2}]

  set best_distance {}
  foreach {repeater node_net} $trunk_nodes {
    lassign [$repeater getLocation] x y
    set distance [expr {abs($x - $hub_x) + abs($y - $hub_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set gate_x $x
      set gate_y $y
      set gate_net $node_net
    }
  }

  if {$gate_net ne $trunk_net} {
    if {![dict exists $taps $gate_net]} {
      set tap [odb::dbInst_create $block $hub_master clock_tap_[dict size $taps]]
      $tap setLocation $gate_x $gate_y
      $tap setPlacementStatus PLACED
      set tap_net [odb::dbNet_create $block clock_tap_[dict size $taps]_net]
      $tap_net setSigType CLOCK
      [$tap findITerm A] connect $gate_net
      [$tap findITerm Y] connect $tap_net
      dict set taps $gate_net $tap_net
    }
    set gate_net [dict get $taps $gate_net]
  }
  $gate_inst setLocation $gate_x $gate_y
  set clock_pin [$gate_inst findITerm CLK]
  if {[$clock_pin getNet] ne $gate_net} {
    $clock_pin disconnect
    $clock_pin connect $gate_net
  }

  # A hub within 100 um of the gate is reached in one hop.
  set hub_net [repeat_net $gated_net $hub_x $hub_y $member_step]
  if {$hub_net eq $gated_net} {
    set hub [odb::dbInst_create $block $hub_master clock_member_${member}_hub]
    $hub setLocation $hub_x $hub_y
    $hub setPlacementStatus PLACED
    set hub_net [odb::dbNet_create $block clock_member_${member}_hub_net]
    $hub_net setSigType CLOCK
    foreach iterm [net_loads $gated_net] {
      $iterm disconnect
      $iterm connect $hub_net
    }
    [$hub findITerm A] connect $gated_net
    [$hub findITerm Y] connect $hub_net
  } else {
    set hub [[net_driver $hub_net] getInst]
    $hub swapMaster $hub_master
    $hub rename clock_member_${member}_hub
  }

  # The falling-edge sinks fill a column beside the RAMs, 126 um tall, and
  # form two groups of their own, fed by a second hub buffer beside the hub
  # on the hub's input, so that their roots see a light driver. One root at the hub for the whole column drove 16 leaves
  # over 130 um (slew 146 ps).
  if {[llength $falling]} {
    set name clock_member_${member}_falling
    set falling_hub [clock_buffer $hub_master ${name}_hub [list $hub_x $hub_y] [[$hub findITerm A] getNet] {}]
    set falling_hub_net [[$falling_hub findITerm Y] getNet]
    lassign [split_loads $falling 2] falling_groups falling_centres
    set side 0
    foreach group $falling_groups centre $falling_centres {
      set root [clock_buffer $hub_master ${name}_${side}_root $centre $falling_hub_net $group]
      set falling_net [[$root findITerm Y] getNet]
      build_group_tree $falling_net ${name}_$side
      lappend member_nets $falling_net
      puts [format "Member %d falling edge group %d: %d sinks" $member $side [llength $group]]
      incr side
    }
  }

  # A group that lies nearer the gate than the hub, such as the member's
  # flops beside the aligner, is fed from the gate output. A group more than
  # 120 um from its source gets a feed buffer half way.
  set side 0
  foreach group $groups centre $centres {
    set name clock_member_${member}_$side
    lassign $centre group_x group_y
    set to_hub [expr {abs($group_x - $hub_x) + abs($group_y - $hub_y)}]
    set to_gate [expr {abs($group_x - $gate_x) + abs($group_y - $gate_y)}]
    if {$to_gate < $to_hub} {
      lassign [list $gated_net $gate_x $gate_y $to_gate] feed_net source_x source_y distance
    } else {
      lassign [list $hub_net $hub_x $hub_y $to_hub] feed_net source_x source_y distance
    }
    if {$distance > $feed_step} {
      set feed [odb::dbInst_create $block $branch_master ${name}_feed]
      $feed setLocation [expr {($group_x + $source_x) / 2}] [expr {($group_y + $source_y) / 2}]
      $feed setPlacementStatus PLACED
      set source_net $feed_net
      set feed_net [odb::dbNet_create $block ${name}_feed_net]
      $feed_net setSigType CLOCK
      [$feed findITerm A] connect $source_net
      [$feed findITerm Y] connect $feed_net
    }
    set group_root [odb::dbInst_create $block $hub_master ${name}_root]
    $group_root setLocation {*}$centre
    $group_root setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    [$group_root findITerm A] connect $feed_net
    [$group_root findITerm Y] connect $group_net
    build_group_tree $group_net $name
    lappend member_nets $group_net
    puts [format "Member %d group %d: %d sinks around (%.1f, %.1f) um" $member $side [llength $group] \
      [expr {$group_x / double([$block getDbUnitsPerMicron])}] [expr {$group_y / double([$block getDbUnitsPerMicron])}]]
    incr side
  }
}

# SHARED TREES
# The tree buffers take the region's name, because the trunk rule below
# goes by driver name and a chain's repeater names would carry it into the
# leaves.
foreach net $shared_nets {
  set driver [[net_driver $net] getInst]
  $driver swapMaster $hub_master
  build_group_tree $net [dict get $shared_names $net]
}

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um. The trunk runs on M6 and
# M7 at about 12 ohm/um, and the leaves are short.
set_wire_rc -clock -layers {M6 M7}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
unset_dont_use $clock_buffers
# The tree builder splits its net list at spaces, so the names, some with
# escaped brackets, are joined rather than passed as a Tcl list.
set cts_nets [list [[[$block findInst u_clock_control.u_ring_mux.u_mux] findITerm Y] getNet]]
# The tree builder now builds the ring tree alone, in clusters of up to 30
# sinks within 50 um and with BUFx12f leaves.
clock_tree_synthesis \
  -clk_nets [join [lmap net $cts_nets {$net getName}]] \
  -buf_list $clock_buffers \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_SL \
  -repair_clock_nets \
  -apply_ndr none
set_dont_use $dont_use_cells
report_cts

# ROOT BUFFERS
# The tree builder puts a root buffer at the start of every tree, beside
# the gate or repeater that drives it. That buffer is taken out and its
# driver moved to its place, which saves one stage in every branch.
foreach net $cts_nets {
  set loads [net_loads $net]
  if {[llength $loads] != 1} {
    continue
  }
  set root_buffer [[lindex $loads 0] getInst]
  if {![string match clkbuf_0_* [$root_buffer getName]]} {
    continue
  }
  set buffer_net [[$root_buffer findITerm Y] getNet]
  foreach iterm [net_loads $buffer_net] {
    $iterm disconnect
    $iterm connect $net
  }
  set driver [[net_driver $net] getInst]
  $driver setLocation {*}[$root_buffer getLocation]
  odb::dbInst_destroy $root_buffer
  odb::dbNet_destroy $buffer_net
}

# RAM CLOCKS ON THE REGISTER TREE
# Each RAM gets a buffer of its own, driven from the parent net of the leaf
# buffer nearest its clock pin. Its latency then matches the flops on that
# leaf.
foreach entry $ram_clock_pins {
  lassign $entry ram_pin root_net
  set ram [$ram_pin getInst]
  set pin_box [$ram_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best_buffer NULL
  set best_distance 0
  set pending [list $root_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        set leaf 1
      } elseif {[string match BUF* [$master getName]]} {
        set output_net [[[$iterm getInst] findITerm Y] getNet]
        if {$output_net ne "NULL"} {
          lappend pending $output_net
        }
      }
    }
    set driver [net_driver $net]
    if {!$leaf || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_buffer eq "NULL" || $distance < $best_distance} {
      set best_buffer [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best_buffer eq "NULL"} {
    error "No leaf buffer of [$root_net getName] for [$ram getName]"
  }

  set parent_net [[$best_buffer findITerm A] getNet]
  set name [string map {\\ {} [ _ ] {} . _} [$ram getName]]
  set buffer [odb::dbInst_create $block [$best_buffer getMaster] clock_ram_buffer_$name]
  set ram_net [odb::dbNet_create $block clock_ram_net_$name]
  $ram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $ram_net
  $ram_pin connect $ram_net
  $buffer setLocation {*}[$best_buffer getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "RAM clock %s on %s beside %s, %.1f um away" [$ram getName] [$parent_net getName] \
    [$best_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# BALANCING
# Each tree is delayed from the input of its member gate or root repeater,
# and each leaf from the input of its leaf buffer. One BUFx4 in front of a
# buffer adds about 24 ps at SS. The ring tree is left as it is.
source [file dirname [info script]]/cts_balance.tcl
set balance_step 24.0
set_propagated_clock [all_clocks]
set ring_net [[[$block findInst u_clock_control.u_ring_mux.u_mux] findITerm Y] getNet]
set core_trees {}
foreach net [concat $shared_nets $member_nets] {
  if {$net eq $ring_net} {
    continue
  }
  set driver [[net_driver $net] getInst]
  set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
  lappend core_trees [$driver findITerm $input] $net
}
set core_nets [dict values $core_trees]
set target [core_latest $core_nets]
set added [balance_groups $core_trees $target 15.0]
estimate_parasitics -placement

set leaves {}
foreach net $core_nets {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set ends_here 0
      foreach load [net_loads $output] {
        set master [[$load getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          set ends_here 1
        }
      }
      if {$ends_here} {
        lappend leaves $iterm $output
      } else {
        lappend pending $output
      }
    }
  }
}
# The leaves are legalized after their delay buffers go in, which moved
# balanced sinks up to 8 ps past the latest unbalanced one, so they stop
# 12 ps short of it.
incr added [balance_groups $leaves $target 12.0]
puts [format "Delay buffers: %d to %.1f ps, %d leaf buffers" $added $target [expr {[llength $leaves] / 2}]]
detailed_placement
estimate_parasitics -placement

# PROPAGATED CLOCKS
# The port budgets count from the mean clock arrival at the registers, so
# the mode SDC is read again once the tree is built.
set ::clock_tree_built 1
read_mode_sdc func_a
check_constraints
report_stage_timing

# SCAN ORDER
# The chains are stitched again in tree order before the repairs, so that
# slew, setup and hold repair see the new scan nets. On R08 the reorder ran
# after them and left unrepaired scan hops of up to 330 um.
source [file dirname [info script]]/scan_reorder.tcl
estimate_parasitics -placement
repair_electrical

# TIMING REPAIR
repair_stage_timing
repair_scan_hold

# LEGALIZATION AFTER REPAIR
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# TRUNK ROUTING RULE
# The trunk, from the mux root through its repeaters, taps and branch buffers to
# the member gates and the roots of the shared regions, takes double width and
# spacing on M6 and M7. With the rule on every net above the leaves, or with
# those nets held to M6 and M7, global routing kept 51 and 364 overflows in
# the RAM channels. The rule is set only now, because timing repair stops on a
# tree that carries one (ODB-0445).
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set name [[$driver getInst] getName]
  if {$name eq "u_clock_control.u_core_mux.u_root.u_drive" || [string match clock_repeater_* $name]
      || [string match clock_branch_* $name] || [string match clock_tap_* $name]} {
    $net setSigType CLOCK
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "Trunk nets with the double-width rule: $trunk_nets"

# REPORTS
estimate_parasitics -placement
report_design_area
report_stage_timing

# OUTPUT
write_db $flow_dir/6_cts.odb
save_image -width 1400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} $flow_dir/6_cts.png
