# ECO DETAILED ROUTE
# Routes the nets that the ECO's repair session released, in
# $flow_dir/8_0_eco_released.odb, and writes 8_eco.odb.
#
# Each attempt runs in an OpenROAD session of its own. On R09 a second
# detailed_route in the session where the first had stopped on DRT-1231
# started from the first attempt's 542 violations and held them for 64
# iterations without working on them. An attempt ends in one of three ways:
# - clean: no violation is left, and the last session places the fillers and
#   writes 8_eco.odb;
# - DRT-1231, a pin without an access point: the nets of that pin's cell lose
#   their wires and the next attempt routes them as well;
# - violations left after the router's last iteration: the nets that the
#   DRC report names lose their wires, and the next attempt routes them
#   again.
# The attempts stop at ECO_ROUTE_ATTEMPTS (default 4), and the stage fails
# if the last one leaves a violation.
set route_session [info exists ::env(ECO_ROUTE_SESSION)]
if {!$route_session} {
  set flow_dir build/flow
  if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
  }
  set attempts 4
  if {[info exists ::env(ECO_ROUTE_ATTEMPTS)]} {
    set attempts $::env(ECO_ROUTE_ATTEMPTS)
  }
  set openroad openroad
  if {[info exists ::env(OPENROAD)]} {
    set openroad $::env(OPENROAD)
  }
  set ::env(ECO_ROUTE_SESSION) 1
  set source $flow_dir/8_0_eco_released.odb
  set stage_start [clock seconds]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set ::env(ECO_ROUTE_ATTEMPT) $attempt
    set ::env(ECO_ROUTE_LAST) [expr {$attempt == $attempts}]
    set ::env(ECO_ROUTE_INPUT) $source
    set ::env(ECO_ROUTE_RELEASED) $flow_dir/8_0_eco_released_$attempt.odb
    set result_file $flow_dir/reports/8_eco_route_$attempt.result
    file delete -force $result_file
    set ::env(ECO_ROUTE_RESULT) $result_file
    puts "ECO route attempt $attempt on $source"
    exec $openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
    if {![file exists $result_file]} {
      error "ECO route attempt $attempt wrote no result"
    }
    set handle [open $result_file]
    set result [string trim [read $handle]]
    close $handle
    puts "ECO route attempt $attempt: $result"
    if {[lindex $result 0] eq "clean"} {
      puts "ECO route: clean after $attempt attempts, [expr {([clock seconds] - $stage_start) / 60}] min"
      exit
    }
    set source $::env(ECO_ROUTE_RELEASED)
  }
  error "ECO route: violations left after $attempts attempts"
}

source [file dirname [info script]]/setup.tcl
read_stage_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]
set attempt $::env(ECO_ROUTE_ATTEMPT)
set last_attempt $::env(ECO_ROUTE_LAST)
set session_start [clock seconds]

proc write_result {text} {
  set handle [open $::env(ECO_ROUTE_RESULT) w]
  puts $handle $text
  close $handle
}

# A name as the router prints it keeps the database's escapes; the lookups
# try it as printed first.
proc find_by_printed_name {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {\\ {}} $name]]
  }
  return $object
}

proc release_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

proc release_inst_nets {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    incr count [release_net [$iterm getNet]]
  }
  return $count
}

# Every net to be routed must have a guide, or the router would leave it
# open.
set unrouted 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "ECO route attempt $attempt: $unrouted nets without wires, $unguided of them without a guide"
if {$unguided > 0} {
  error "ECO route attempt $attempt: $unguided nets to route have no global route guide"
}

# DETAILED ROUTE
set route_log $flow_dir/reports/8_eco_route_$attempt.log
set drc_report $flow_dir/reports/8_eco_drc_$attempt.rpt
file delete -force $drc_report
if {[catch {tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
  set handle [open $route_log]
  set route_output [read $handle]
  close $handle
  if {![regexp {Pin (\S+)/[^/ ]+ does not have access point} $route_output -> pin_inst_name]} {
    error $message
  }
  set pin_inst [find_by_printed_name Inst $pin_inst_name]
  if {$pin_inst eq "NULL"} {
    error "ECO route attempt $attempt: the router stopped at $pin_inst_name, which the database does not hold"
  }
  set released [release_inst_nets $pin_inst]
  write_db $::env(ECO_ROUTE_RELEASED)
  write_result "access $pin_inst_name $released"
  puts "ECO route attempt $attempt: stopped without an access point at $pin_inst_name; its $released nets are released"
  exit
}
set violations [detailed_route_num_drvs]
puts "ECO route attempt $attempt: $violations violations, [expr {([clock seconds] - $session_start) / 60}] min"

if {$violations > 0} {
  # The report gives each violation's sources as net:NAME or inst:NAME. The
  # nets named lose their wires, as do the nets of the cells named.
  if {![file exists $drc_report]} {
    error "ECO route attempt $attempt: $violations violations and no DRC report"
  }
  set handle [open $drc_report]
  set report [read $handle]
  close $handle
  set named_nets [dict create]
  set named_insts [dict create]
  set types [dict create]
  foreach line [split $report \n] {
    if {[regexp {^\s*violation type:\s*(.+)$} $line -> type]} {
      dict incr types [string trim $type]
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set named_nets $name 1
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          dict set named_insts $name 1
        }
      }
    }
  }
  dict for {type count} $types {
    puts "ECO route attempt $attempt: $count $type"
  }
  if {[dict size $types] == 0} {
    error "ECO route attempt $attempt: $violations violations, none of them read from $drc_report"
  }
  if {$last_attempt} {
    write_result "violations $violations"
    error "ECO route: $violations violations left after the last attempt ($drc_report)"
  }
  set released 0
  foreach name [dict keys $named_nets] {
    incr released [release_net [find_by_printed_name Net $name]]
  }
  foreach name [dict keys $named_insts] {
    set inst [find_by_printed_name Inst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
      incr released [release_inst_nets $inst]
    }
  }
  puts "ECO route attempt $attempt: [dict size $named_nets] nets and [dict size $named_insts] cells named, $released nets released"
  if {$released == 0} {
    write_result "violations $violations"
    error "ECO route attempt $attempt: $violations violations on nets that cannot be released"
  }
  write_db $::env(ECO_ROUTE_RELEASED)
  write_result "violations $violations $released"
  exit
}

# FILLERS
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supply_pins

# OUTPUT
write_db $flow_dir/8_eco.odb
write_result "clean $violations"

# TIMING AFTER THE ECO
# Extraction drops the router's patches, so it follows the write.
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/cts_repair.tcl
set ::clock_tree_built 1
read_mode_sdc func_a
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/reports/8_eco.spef
read_spef $flow_dir/reports/8_eco.spef
report_stage_timing
report_check_types -max_slew -max_capacitance -violators
