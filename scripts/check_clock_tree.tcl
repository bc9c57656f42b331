# SETTINGS
set database $::env(CLOCK_DATABASE)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set_thread_count 2
suppress_message STA 1212

# LIBERTY OF ONE CORNER AND THE DATABASE
source [file join [file dirname [info script]] check_corner_db.tcl]
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
# Insertion and skew are tree figures, so they are taken without the OCV
# derates that the mode constraints add for sign-off timing.
unset_timing_derate
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  # Before routing, clock wires are estimated on the layers that the plan
  # gives the clock routes.
  set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on $::env(CLOCK_WIRE_LAYERS)"
}
sta::find_timing 1

set handle [open $report w]
puts $handle "parasitics $parasitics"

# CORE SINKS
# Rising- and falling-edge registers of the core clock, and the clock pins
# of the RAM macros. The timer counts the RAMs among the registers, so they
# are taken out of the register lists.
set macro_sinks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram7_*" *] -filter "name == clk"]
array set is_macro_pin {}
foreach pin $macro_sinks {
  set is_macro_pin([get_full_name $pin]) 1
}
proc registers_only {pins} {
  set kept {}
  foreach pin $pins {
    if {![info exists ::is_macro_pin([get_full_name $pin])]} {
      lappend kept $pin
    }
  }
  return $kept
}
set rise_sinks [registers_only [all_registers -rise_clock core -clock_pins]]
set fall_sinks [registers_only [all_registers -fall_clock core -clock_pins]]
puts $handle "sinks rise [llength $rise_sinks] fall [llength $fall_sinks] macros [llength $macro_sinks]"

# TREE PRESENCE
# A sink whose clock net is driven by a buffer or an inverter hangs under a
# built tree. Before clock tree synthesis every sink hangs straight off a
# clock gate or the mux root.
array set net_sinks {}
array set net_objects {}
foreach pin [concat $rise_sinks $fall_sinks $macro_sinks] {
  set net [$pin net]
  set name [get_full_name $net]
  incr net_sinks($name)
  set net_objects($name) $net
}
set buffered 0
foreach name [array names net_sinks] {
  set drivers [get_pins -quiet -of_objects $net_objects($name) -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set driver_cell [get_property [get_cells -of_objects $drivers] ref_name]
  if {[regexp {^(BUF|INV|CKINV|CLKBUF|HB)} $driver_cell]} {
    incr buffered $net_sinks($name)
  }
}
puts $handle "buffered_sinks $buffered"

# SOURCE PIN
# Latency counts from the clock edge at the PLL pin. The delay of the port
# driver that the constraints set (BUFx2, about 17 ps at SS) stays in it.
set source_clock [get_clocks [dict get {func_a pll_a func_b pll_b} $mode]]
set port_pin [lindex [get_property $source_clock sources] 0]
proc clock_arrival {pin rf clock_name} {
  set latest ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator $rf max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\d+ \S+ [\^v](?:max|min) (\S+) [\^v] (.*)$} [$path tag] -> clock rest]} {
        error "unrecognised path tag [$path tag]"
      }
      # Only clock network paths count. Generated clock source paths and
      # data paths carry other tags.
      if {$clock ne $clock_name || ![regexp {^\(clock (prop|ideal)\)} $rest -> kind]} {
        continue
      }
      if {$kind ne "prop"} {
        error "clock $clock is ideal at [get_full_name $pin]"
      }
      set arrival [$path arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $iterator finish
  }
  return $latest
}
set source_rise [clock_arrival $port_pin rise [get_name $source_clock]]
set source_fall [clock_arrival $port_pin fall [get_name $source_clock]]
if {$source_rise eq "" || $source_fall eq ""} {
  error "no arrival of [get_name $source_clock] at [get_full_name $port_pin]"
}
puts $handle "source [get_full_name $port_pin] [get_name $source_clock] rise [expr {$source_rise * 1e12}] fall [expr {$source_fall * 1e12}]"

# LATENCY OF EVERY SINK
foreach {kind pins edge} [list rise $rise_sinks rise fall $fall_sinks fall macro $macro_sinks rise] {
  set reference [expr {$edge eq "rise" ? $source_rise : $source_fall}]
  foreach pin $pins {
    set arrival [clock_arrival $pin $edge core]
    if {$arrival eq ""} {
      puts $handle "unclocked $kind [get_full_name $pin]"
      continue
    }
    puts $handle [format "latency %s %.2f %s" $kind [expr {($arrival - $reference) * 1e12}] [get_full_name $pin]]
  }
}
puts $handle "done"
close $handle
