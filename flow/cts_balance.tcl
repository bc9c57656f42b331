# LATENCY BALANCING
# The tree builder balances each tree on its own. The trees of the shared
# regions and the member gates end at different latencies, and leaves far
# from their branch point end late within a tree. Delay buffers go in front
# of the early trees first and then in front of the early leaf buffers, so
# that every sink comes within a window below the latest one.
set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set balance_buffers 0

# The latest arrival of the core clock's active edge at a clock pin, in ps
# after that edge. The falling-edge registers (the RAM write data in every
# member) are timed by their own edge, whose tree delay differs from the
# rising edge's, and would be balanced wrongly by the rising edge.
proc core_arrival {pin} {
  if {![info exists ::fall_edge_pins]} {
    set ::fall_edge_pins [dict create]
    foreach fall_pin [all_registers -fall_clock core -clock_pins] {
      dict set ::fall_edge_pins [get_full_name $fall_pin] 1
    }
  }
  set falling [dict exists $::fall_edge_pins [get_full_name $pin]]
  set edge [expr {$falling ? "fall" : "rise"}]
  set mark [expr {$falling ? {v} : {\^}}]
  set edge_time [expr {$falling ? [lindex [[get_clocks core] waveform] 1] : 0.0}]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp [format {^\d+ \S+ %smax core %s \(clock prop\)} $mark $mark] [$path tag]]} {
      set time [expr {([$path arrival] - $edge_time) * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# Flop and RAM clock pins below a net, through buffers. Clock gates end the
# walk, because their own trees are balanced separately.
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend sinks $iterm
      } elseif {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $sinks
}

proc sink_arrivals {net} {
  set times {}
  foreach iterm [tree_sinks $net] {
    set time [core_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# A chain of delay buffers in front of one input pin, placed on its cell.
proc insert_delay {iterm count} {
  set inst [$iterm getInst]
  set current [$iterm getNet]
  set loads {}
  for {set step 0} {$step < $count} {incr step} {
    set name clock_delay_[incr ::balance_buffers]
    set buffer [odb::dbInst_create $::block $::balance_master $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $::block ${name}_net]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $current
    [$buffer findITerm Y] connect $next
    set current $next
  }
  $iterm disconnect
  $iterm connect $current
}

# Each group is a driver input and the net below it. A group gets as many
# buffers as fit between its latest sink and the target less the margin.
# Every group is measured before any buffer goes in, because each edit
# would otherwise cost a timing update of the whole design.
proc balance_groups {groups target margin} {
  sta::worst_slack_cmd max
  set counts {}
  foreach {iterm net} $groups {
    set times [sink_arrivals $net]
    if {[llength $times] == 0} {
      continue
    }
    set count [expr {int(floor(($target - $margin - [tcl::mathfunc::max {*}$times]) / $::balance_step))}]
    if {$count > 0} {
      lappend counts $iterm $count
    }
  }
  set added 0
  foreach {iterm count} $counts {
    insert_delay $iterm $count
    incr added $count
  }
  return $added
}

proc core_latest {nets} {
  sta::worst_slack_cmd max
  set latest 0
  foreach net $nets {
    set times [sink_arrivals $net]
    if {[llength $times]} {
      set latest [tcl::mathfunc::max $latest {*}$times]
    }
  }
  return $latest
}
