source [file dirname [info script]]/setup.tcl

set mode func_a
if {[info exists ::env(FLOW_MODE)]} {
  set mode $::env(FLOW_MODE)
}
set database $flow_dir/6_cts.odb
if {[info exists ::env(FLOW_DB)]} {
  set database $::env(FLOW_DB)
}
if {![file exists $database]} {
  error "No database at $database"
}
read_stage_db $database
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_mode_sdc $mode

# PARASITICS
# A routed database is extracted, and a placed one is estimated with the
# clock wires on the trunk layers, as the tree was built.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $flow_dir/reports/[file rootname [file tail $database]]_${mode}_${flow_corner}.spef
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
}

# CLOCK SOURCE OF THE MODE
set sources {
  func_a {clk_pll_a pll_a u_clock_control.u_core_mux.u_side_a.u_gate.u_icg}
  func_b {clk_pll_b pll_b u_clock_control.u_core_mux.u_side_b.u_gate.u_icg}
  shift  {clk_scan  scan  u_clock_control.u_core_mux.u_scan_gate.u_icg}
}
if {![dict exists $sources $mode]} {
  error "No core clock source is known for mode $mode"
}
lassign [dict get $sources $mode] source_port source_clock source_gate
set root_pin u_clock_control.u_core_mux.u_root.u_drive/Y

# The late arrival of a rising edge of one clock at a pin, in ps.
sta::worst_slack_cmd max
proc arrival {pin_name clock} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "No single pin $pin_name"
  }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ \S+ \^max (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "Clock $clock does not reach $pin_name"
  }
  return $latest
}

# Sinks below a clock net, through buffers and inverters. Flops, clock
# gates and RAMs end the walk.
proc clock_sinks {net} {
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
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# SEGMENTS
set gate_arrival [arrival $source_gate/CLK $source_clock]
set root_arrival [arrival $root_pin core]

set root_net [[[$block findInst u_clock_control.u_core_mux.u_root.u_drive] findITerm Y] getNet]
set member_gates {}
set shared_arrivals {}
foreach sink [clock_sinks $root_net] {
  if {[string match u_clock_control.g_member*.u_gate.u_icg/CLK $sink]} {
    lappend member_gates [string range $sink 0 end-4]
  } else {
    lappend shared_arrivals [arrival $sink core]
  }
}
if {[llength $member_gates] != 8 || [llength $shared_arrivals] == 0} {
  error "Expected eight member gates and shared sinks below $root_pin, found [llength $member_gates] and [llength $shared_arrivals]"
}

set trunk_arrivals {}
set leaf_delays {}
set member_arrivals {}
foreach gate $member_gates {
  set gate_input [arrival $gate/CLK core]
  lappend trunk_arrivals $gate_input
  set gated_net [[[$block findInst $gate] findITerm GCLK] getNet]
  foreach sink [clock_sinks $gated_net] {
    set time [arrival $sink core]
    lappend member_arrivals $time
    lappend leaf_delays [expr {$time - $gate_input}]
  }
}

set all_arrivals [concat $shared_arrivals $member_arrivals]
lassign [spread $all_arrivals] earliest latest
set skew [expr {$latest - $earliest}]
lassign [spread $trunk_arrivals] trunk_min trunk_max
lassign [spread $shared_arrivals] shared_min shared_max
lassign [spread $leaf_delays] leaf_min leaf_max

# REPORT
set insertion_limit 350.0
set skew_limit 80.0
file mkdir $flow_dir/reports
set stage [file rootname [file tail $database]]
set report $flow_dir/reports/${stage}_clock_${mode}_${flow_corner}.rpt
set lines {}
lappend lines "clock tree of $database, mode $mode, corner $flow_corner, [expr {$routed ? {extracted} : {placement estimate}}]"
lappend lines [format "%-44s %8s %8s %8s" segment min max budget]
lappend lines [format "%-44s %8s %8.1f %8s" "$source_port pin to mux gate" "" $gate_arrival 80]
lappend lines [format "%-44s %8s %8.1f %8s" "mux gate and root" "" [expr {$root_arrival - $gate_arrival}] 60]
lappend lines [format "%-44s %8.1f %8.1f %8s" "trunk to the member gates" \
  [expr {$trunk_min - $root_arrival}] [expr {$trunk_max - $root_arrival}] 110]
lappend lines [format "%-44s %8.1f %8.1f %8s" "member gate and leaf tree" $leaf_min $leaf_max 100]
lappend lines [format "%-44s %8.1f %8.1f %8s" "trunk and leaves to the shared logic" \
  [expr {$shared_min - $root_arrival}] [expr {$shared_max - $root_arrival}] 210]
lappend lines [format "%-44s %8.1f %8.1f %8.0f" "insertion from $source_port, [llength $all_arrivals] sinks" \
  $earliest $latest $insertion_limit]
lappend lines [format "%-44s %8s %8.1f %8.0f" "skew" "" $skew $skew_limit]

# TIMING
foreach {check side} {setup max hold min} {
  lappend lines [format "worst %s slack %.1f ps, TNS %.1f ps" $check \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
}

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$latest > $insertion_limit || $skew > $skew_limit} {
  error [format "Core clock over its limits in %s at %s: insertion %.1f ps, skew %.1f ps" $mode $flow_corner $latest $skew]
}
