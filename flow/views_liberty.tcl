source [file dirname [info script]]/setup.tcl
read_stage_db $flow_dir/final.odb
read_spef $flow_dir/views/final_$flow_corner.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model counts the input driving cell into every arc, and the
# chip adds its own drivers again, so the model is written from a copy of the
# constraints with set_driving_cell left out. The copy keeps the sourced
# files beside the mode SDC, because they are found from its folder.
set mode $::env(FLOW_MODE)
set copy_dir $flow_dir/views/constraints_${mode}_$flow_corner
file delete -force $copy_dir
file mkdir $copy_dir
foreach source_file [glob $constraint_dir/*.sdc $constraint_dir/*.tcl] {
  set handle [open $source_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[lsearch -regexp $kept {^\s*[^#\s].*set_driving_cell}] >= 0} {
    error "$source_file sets a driving cell in a form that cannot be left out"
  }
  set handle [open $copy_dir/[file tail $source_file] w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
set constraint_dir $copy_dir

# CLOCKS ON PORTS
# The timing model relates its arcs to ports only, and the core clock, which
# the SDC creates at the mux root, would give none. The SDC is therefore read
# with ideal clocks, so that the port delays name no reference register, and
# the core clock is then taken out. The mode's PLL is followed through the
# mux instead, and the other PLL is stopped at its own side of the mux,
# which is closed in this mode.
switch $mode {
  func_a { lassign {clk_pll_a pll_b side_b} pll_port closed_clock closed_side }
  func_b { lassign {clk_pll_b pll_a side_a} pll_port closed_clock closed_side }
  default { error "No timing model is written for mode $mode" }
}
set ::clock_tree_built 0
read_mode_sdc $mode
check_constraints
delete_generated_clock [get_clocks core]
set closed_gate [get_pins -of_objects [get_cells u_clock_control.u_core_mux.u_$closed_side.u_gate.*] -filter "direction == output"]
if {[llength $closed_gate] != 1} {
  error "Found [llength $closed_gate] outputs of the $closed_clock clock gate, expected one"
}
set_sense -type clock -stop_propagation -clocks [get_clocks $closed_clock] $closed_gate
set_propagated_clock [all_clocks]

# The chip applies its own derates to the model's arcs, so they are written
# without the block's.
unset_timing_derate

# TIMING MODEL
# One corner is loaded in this session, so the fast model cannot take the
# slow corner's clock to output.
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir
set model $handoff_dir/nilgiri_xc_${mode}_$flow_corner.lib
write_timing_model -library_name nilgiri_xc_${mode}_$flow_corner -cell_name nilgiri_xc $model

# SUPPLY PINS
# write_timing_model lists VDD and VSS as plain inputs. They are rewritten as
# supply pins at the corner's voltage, as in the kit's own Liberty, so that
# the chip does not take them for signals.
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$model gives no nominal voltage"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
  set plain "    pin\\(\"$net\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}"
  set supply "    pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  if {[regsub $plain $text $supply text] != 1} {
    error "$model does not list $net once as a plain input"
  }
}
regsub {\n(  nom_voltage[^\n]*\n)} $text "\n\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text
set handle [open $model w]
puts -nonewline $handle $text
close $handle

# MODEL CONTENT
# The model must hold setup checks and clock-to-output arcs against the
# mode's PLL pin, or the chip would leave the block's ports untimed.
set setup_checks [regexp -all "related_pin : \"$pll_port\";\\s*timing_type : setup_rising;" $text]
set output_arcs [regexp -all "related_pin : \"$pll_port\";\\s*timing_type : rising_edge;" $text]
puts "Timing model of $mode at $flow_corner: $setup_checks setup checks and $output_arcs output arcs on $pll_port"
if {$setup_checks == 0 || $output_arcs == 0} {
  error "The timing model has no setup check or no output arc on $pll_port"
}
