yosys -import
package require json

# SETTINGS
set flow_dir $::env(FLOW_DIR)
set corner $::env(FLOW_CORNER)
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
file mkdir $flow_dir

# LIBERTY
# Combinational cells come from every listed threshold voltage. Flops are
# mapped from the first one only, because the scan swap expects RVT flops.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set logic_libs {}
foreach vt $::env(SYNTH_VT) {
  lappend logic_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
set flop_vt [lindex $::env(SYNTH_VT) 0]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_${corner}_nldm_220123.lib
set seq_libs {}
foreach vt $::env(SYNTH_VT) {
  lappend seq_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set macro_libs {}
foreach macro [dict get $design macros] {
  lappend macro_libs $lib_dir/$macro.lib
}
read_liberty -lib {*}$logic_libs {*}$seq_libs {*}$macro_libs

# The root of the core clock mux instantiates SLVT cells. The SLVT
# library is read for its cell definitions alone, and ABC never maps to it.
set root_libs [list $lib_dir/asap7sc7p5t_SIMPLE_SLVT_${corner}_nldm_211120.lib.gz]
read_liberty -lib {*}$root_libs

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# RTL
# Assertions are for simulation and are left out of the netlist.
set slang_args [list --keep-hierarchy --ignore-assertions --top $top -G N_GROUPS=$::env(N_GROUPS)]
foreach folder [dict get $design inc] {
  lappend slang_args -I $folder
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# REGISTER ARRAYS
# An unpacked array written in a clocked process reaches Yosys as a memory.
# Mapped here, before the memory passes merge neighbouring write ports into
# wider ones, each word becomes registers named NAME[word][bit] as in the RTL
# (the crossbar's stage_data_n had become [0..1][0..527]), which the register
# by register comparison with the RTL needs.
yosys proc
memory_collect
memory_map

# GENERIC SYNTHESIS
# State machines keep their encoding and their register names, which keeps
# the equivalence proofs register by register.
synth -top $top -flatten -noabc -nofsm

# WRAPPER SCOPES
# The scan swap leaves every flop inside these wrappers alone. Their instance
# paths are only known here, before the flattened scopes are deleted.
set wrappers [open $flow_dir/1_synth.wrappers w]
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
  lassign [split $scope /] module path
  set source_module [lindex [split [rtlil::get_attr -string $module $path module] \$] 0]
  foreach pattern $::env(SCAN_KEEP_MODULES) {
    if {[string match $pattern $source_module]} {
      puts $wrappers "$path $source_module"
      break
    }
  }
}
close $wrappers
delete t:\$scopeinfo

# FLOP NAMES
# Flops that drive only private wires, such as the read registers of small
# memories, get names from their neighbours instead.
splitnets
yosys rename -wire t:*DFF*
autoname t:*DFF*
opt -purge

# FLOP MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# LOGIC MAPPING
# ABC maps for delay with no retiming, so every register of the RTL survives.
set abc_script $flow_dir/1_synth.abc
set handle [open $abc_script w]
puts $handle "strash; &get -n; &fraig -x; &put; scorr; dc2; strash; &get -n; &dch -f; &nf -D $::env(SYNTH_DELAY_PS); &put"
close $handle
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use
opt_clean -purge

# TIES
# No buffers are inserted for assign statements. OpenROAD merges an output
# port with the register net that drives it, and placement buffers every port.
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
check -assert -mapped

# REPORT
set stat_args {}
foreach lib [concat $logic_libs $seq_libs $root_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
set stat [tee -q -s result.string stat {*}$stat_args]
set stat [join [lsearch -all -inline -not -regexp [split $stat \n] {^Found gzip}] \n]
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat -> area

proc count_cells {pattern} {
  return [llength [tee -q -s result.string select -list $::top/t:$pattern]]
}
set cells [count_cells *]
set buffers [count_cells BUF*]
set ties [count_cells TIE*]
set flops [expr {[count_cells DFF*] + [count_cells SDF*]}]
set macros [count_cells fakeram*]
set macro_area 0.0
foreach lib $macro_libs {
  regexp {area\s*:\s*([0-9.]+)} [read [open $lib]] -> one_area
  set macro_area [expr {$macro_area + $one_area * [count_cells [file rootname [file tail $lib]]]}]
}

set handle [open $flow_dir/1_synth.stat w]
puts $handle "design $top, N_GROUPS $::env(N_GROUPS), corner $corner, threshold voltages $::env(SYNTH_VT)"
puts $handle [format "%-34s %10d" "cells" $cells]
puts $handle [format "%-34s %10d" "cells without buffers and ties" [expr {$cells - $buffers - $ties}]]
puts $handle [format "%-34s %10d" "buffers" $buffers]
puts $handle [format "%-34s %10d" "flops" $flops]
puts $handle [format "%-34s %10d" "macros" $macros]
puts $handle [format "%-34s %10.1f" "area (um2)" $area]
puts $handle [format "%-34s %10.1f" "standard cell area (um2)" [expr {$area - $macro_area}]]
puts $handle ""
puts $handle $stat
close $handle

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
