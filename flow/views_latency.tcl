source [file dirname [info script]]/setup.tcl
read_stage_db $flow_dir/final.odb
read_spef $flow_dir/views/final_$flow_corner.spef

# CONSTRAINTS
# Each mode gets a session of its own. A second SDC would set the port delays
# again, and OpenSTA cannot replace a delay that has a reference pin, so the
# sign-off's sdc.tcl stops at it.
set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
read_mode_sdc $mode

# CLOCK ARRIVAL AT EVERY REGISTER
# The arrival is the one that at_mean_arrival takes: the active edge at each
# register, midway between early and late with the mode's derates, and the
# macros left out.
proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "$clock has no propagated arrival at one corner in $::mode"
  }
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [get_full_name [$pin instance]] [expr {[lindex $corners 1] * 1e12}]
  }
  return [list [expr {[lindex $means 1] * 1e12}] $arrivals]
}

# Only registers of the measured clock may sit at the ports. Anything else,
# such as a macro, a clock gate or a feedthrough port, stops the script.
proc port_registers {pins arrivals what} {
  set registers {}
  foreach pin $pins {
    set instance [$pin instance]
    if {$instance eq "NULL" || ![dict exists $arrivals [get_full_name $instance]]} {
      error "$what: [get_full_name $pin] is not a register of the measured clock"
    }
    dict set registers [get_full_name $instance] [dict get $arrivals [get_full_name $instance]]
  }
  if {[dict size $registers] == 0} {
    error "$what: no register found"
  }
  return $registers
}

proc capture_registers {ports arrivals} {
  port_registers [get_fanout -from [get_ports $ports] -endpoints_only -flat] $arrivals "fanout of $ports"
}

proc launch_registers {ports arrivals} {
  port_registers [get_fanin -to [get_ports $ports] -startpoints_only -flat] $arrivals "fanin of $ports"
}

# TABLE
set table {}
proc record {clock figure value} {
  lappend ::table [join [list $::mode $clock $figure $value] "\t"]
}

proc record_spread {clock group registers} {
  set times [dict values $registers]
  record $clock ${group}_registers [llength $times]
  record $clock ${group}_min [format %.2f [tcl::mathfunc::min {*}$times]]
  record $clock ${group}_mean [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  record $clock ${group}_max [format %.2f [tcl::mathfunc::max {*}$times]]
}

# REFERENCE REGISTERS
# at_mean_arrival keeps the clock pin that the SDC chose for each clock. The
# port delays count from the rising edge at that pin, even where the register
# itself takes the falling edge, so its arrival is taken the same way.
proc record_reference {clock} {
  set keys [array names ::clock_arrival::chosen $clock,*]
  if {[llength $keys] != 1} {
    error "The SDC of $::mode chose [llength $keys] reference registers for $clock, expected one"
  }
  set pin $::clock_arrival::chosen([lindex $keys 0])
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock]} {
    error "$clock has no upright rising arrival at [get_full_name $pin]"
  }
  record $clock reference_register [get_full_name [$pin instance]]
  record $clock reference_arrival [format %.2f [expr {[lindex [dict get $rising $clock] 1] * 1e12}]]
}

# CORE PORTS
lassign [register_arrivals core] mean arrivals
record core registers [dict size $arrivals]
record core mean_arrival [format %.2f $mean]
record_reference core

set receive [capture_registers {rx_valid* rx_data*} $arrivals]
set pull [capture_registers tx_pull* $arrivals]
set transmit [launch_registers {tx_valid* tx_data*} $arrivals]
record_spread core receive $receive
record_spread core pull $pull
record_spread core transmit $transmit
record_spread core port [dict merge $receive $pull $transmit]

# RING PORTS
lassign [register_arrivals ring] mean arrivals
record ring registers [dict size $arrivals]
record ring mean_arrival [format %.2f $mean]
record_reference ring

set ring_in [capture_registers ring_in* $arrivals]
set ring_out [launch_registers ring_out* $arrivals]
record_spread ring ring_in $ring_in
record_spread ring ring_out $ring_out
record_spread ring port [dict merge $ring_in $ring_out]

# CORNER FILE
# The modes of one corner go into one file, each once. The make target
# removes the file before the first mode.
set tsv $flow_dir/views/port_latency_$flow_corner.tsv
if {[file exists $tsv]} {
  set handle [open $tsv]
  set earlier [read $handle]
  close $handle
  if {[regexp -line "^$mode\t" $earlier]} {
    error "$tsv already holds $mode, remove it to measure again"
  }
  set handle [open $tsv a]
} else {
  set handle [open $tsv w]
  puts $handle [join {mode clock figure value} "\t"]
}
puts $handle [join $table "\n"]
close $handle
puts "Port latency of $mode at $flow_corner written to $tsv"
