source [file dirname [info script]]/setup.tcl
read_stage_db $flow_dir/final.odb

# ABSTRACT
# Each layer that holds any shape of the block is blocked over its whole
# area, pins aside.
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir
set abstract $handoff_dir/nilgiri_xc.lef
write_abstract_lef -bloat_occupied_layers $abstract

# SUPPLY PINS
# The chip joins the grid only through pins of USE POWER and USE GROUND, so
# the stage stops if either supply is missing from the abstract.
set handle [open $abstract]
set text [read $handle]
close $handle
foreach {net use} {VDD POWER VSS GROUND} {
  if {![regexp "\n  PIN $net\n\[^\n\]*\n?\[^\n\]*USE $use ;" $text]} {
    error "$abstract has no $net pin of USE $use"
  }
}
puts "Abstract written to $abstract with VDD and VSS pins"
