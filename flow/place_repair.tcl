source [file dirname [info script]]/setup.tcl
read_stage_db $flow_dir/5_1_gpl.odb

# CONSTRAINTS
read_mode_sdc func_a
check_constraints
estimate_parasitics -placement

# PORT BUFFERS
# The clock ports of every mode are kept for the root buffers of their trees,
# and buffer_ports also leaves out ports held constant by case analysis.
# Every port but the clocks gets its buffer here if it has none yet.
package require json
set design_json design.json
if {[info exists ::env(DESIGN_JSON)]} {
  set design_json $::env(DESIGN_JSON)
}
set handle [open $design_json]
set clock_ports {}
foreach clock [dict get [json::json2dict [read $handle]] clocks] {
  lappend clock_ports [dict get $clock port]
}
close $handle

# The supply ports are kept too: buffer_ports took VDD and VSS for inputs
# in R05 and left two buffers with an undriven input.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend clock_ports [$bterm getName]
  }
}
foreach port $clock_ports {
  [[[ord::get_db_block] findBTerm $port] getNet] setDoNotTouch 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port $clock_ports {
  [[[ord::get_db_block] findBTerm $port] getNet] setDoNotTouch 0
}

proc port_buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [string match BUF* [$master getName]]
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $clock_ports || [llength [$net getITerms]] == 0 || [port_buffered $net]} {
    continue
  }
  set port [string map {\\ {} [ _ ] {}} [$bterm getName]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -buffer_name port_buffer_$port -net_name port_net_$port
  if {![port_buffered [$bterm getNet]]} {
    error "Port [$bterm getName] has no buffer of its own"
  }
}

# ELECTRICAL REPAIR
# scan_en and test_mode are held constant by case analysis in every mode, so
# repair_design passes their nets by, although they reach every scan flop and
# clock gate. Their case analysis is lifted for this repair, and the SDC is
# read again after it.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  read_mode_sdc func_a
}
repair_electrical

# TIMING REPAIR
# SLVT is freed for setup repair alone, and only its combinational cells.
proc repair_setup {} {
  unset_dont_use [get_lib_cells $::slvt_repair_cells]
  repair_timing -setup
  set_dont_use $::dont_use_cells
}
repair_setup

# LEGALIZATION
# The detailed placer takes every blockage that is not soft as hard, so the
# channel density limits, which served global placement, are made soft.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}
detailed_placement

# SCAN CHAINS
set scan_stitch [file dirname [info script]]/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  source $scan_stitch
} else {
  puts "Scan chains are not stitched: $scan_stitch does not exist yet"
}

# The chains add a load to every flop output and a long net at each jump
# between strips. The new nets are repaired, and setup repair runs again for
# the functional paths that the extra load slowed, such as the half-cycle
# paths into the RAMs. The scan inputs are left out of that repair, in this
# session only, because they carry data only in the shift mode, where the
# period is more than ten times longer. The stitching edits the database
# directly, so the wire estimates are made again first.
estimate_parasitics -placement
repair_electrical
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SI"]
repair_setup

# A repair buffer on a long chain jump can land over a RAM, more than the
# default 500 sites from a free row (DPL-0036), so this legalisation may
# move cells further.
detailed_placement -max_displacement {2000 400}

# MIRRORING
# optimize_mirroring is not run, because its result did not repeat: the
# orientation of one to eleven flops changed with the thread count, the
# paths and the history of the session, while every position and master
# stayed the same (runs/r16_repeatable_place.rst). Most likely it visits
# its candidates in an order set by where the nets lie in memory. In R14 it
# shortened the placed wire by 0.6%.

# CHECKS
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -min

# OUTPUT
# The picture draws every cell and leaves out the supply nets.
write_db $flow_dir/5_place.odb
save_image -width 1400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} $flow_dir/5_place.png
