# One corner's Liberty and a database, for the own checks' timing sessions
# (check_clock_tree.tcl, check_mux_pulse.tcl). The caller sets corner and
# database.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
define_corners $corner
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The RAMs have a typical view only, used at every corner.
foreach ram {fakeram7_256x256 fakeram7_256x34} {
  read_liberty $lib_dir/$ram.lib
}

read_db $database
source $platform_dir/setRC.tcl
# The kit gives M8 and M9 no resistance, so they take the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
