# Clock arrivals and slews at the clock pins of the core clock mux's clock
# gates, in one mode at one corner, for scripts/check_mux_pulse.py.
#
# The session reads the mode's constraints as sign-off does, derates
# included, with the routed parasitics of the corner.

# SETTINGS
set database $::env(PULSE_DATABASE)
set corner $::env(PULSE_CORNER)
set report $::env(PULSE_REPORT)
set_thread_count 2
suppress_message STA 1212

# LIBERTY OF ONE CORNER AND THE DATABASE
source [file join [file dirname [info script]] check_corner_db.tcl]
set parasitics "none (no wires)"
if {$::env(PULSE_SPEF) ne ""} {
  read_spef $::env(PULSE_SPEF)
  set parasitics "SPEF $::env(PULSE_SPEF)"
}
set clock_tree_built 1
read_sdc $::env(PULSE_SDC)
set_propagated_clock [all_clocks]
sta::find_timing 1

# CLOCK GATE PINS
# Every clock gate of the mux, found by its master, so that a gate added or
# renamed is not missed.
set handle [open $report w]
puts $handle "parasitics $parasitics"
set gates [get_cells -quiet -filter "ref_name =~ ICG*" u_clock_control.u_core_mux.*]
if {[llength $gates] == 0} {
  error "no clock gate under u_clock_control.u_core_mux"
}
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "name == CLK"]
  set name [get_full_name $pin]
  set master [get_property $gate ref_name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    puts $handle "unclocked $master $name"
    continue
  }
  if {[llength $clocks] > 1} {
    error "$name: more than one clock ([join [lmap clock $clocks {get_name $clock}] {, }]), so the arrivals would mix"
  }
  set clock [lindex $clocks 0]
  # The waveform comes in seconds, the properties in the constraints' ps.
  set waveform [lmap edge [$clock waveform] {format %.3f [expr {$edge * 1e12}]}]
  set values {}
  foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      error "$name: no $property"
    }
    lappend values $value
  }
  puts $handle [format "pin %s %s %s %s %s %s" $master $name [get_name $clock] [get_property $clock period] \
    [join $waveform ,] [join $values " "]]
}
puts $handle "done"
close $handle
