# Last step of the place stage: mirroring, checks and reports on the legal
# placement that flow/place_repair.tcl wrote. The mirroring runs in a
# session of its own, on the database read from its file, so that it
# repeats exactly (see the end of flow/place_repair.tcl).
source [file dirname [info script]]/setup.tcl
read_stage_db $flow_dir/5_2_legal.odb

# MIRRORING
optimize_mirroring

# CHECKS
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
read_mode_sdc func_a
check_constraints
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
