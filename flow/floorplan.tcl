source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/floorplan_settings.tcl
read_stage_db $flow_dir/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# AREA OF THE SCAN NETLIST
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# OUTLINE
set core_lx [expr {$margin_sites * $site_width}]
set core_ly [expr {$margin_rows * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MEMBERS
# Each member has one fakeram7_256x256 (bits 255:0) and one fakeram7_256x34
# (bits 289:256), found by master and by the member index in the path.
set member_data [dict create]
set member_mark [dict create]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![regexp {member\w*\[([0-9]+)\]} $name -> member]} {
    error "Macro $name carries no member index"
  }
  switch $master {
    fakeram7_256x256 { dict lappend member_data $member $inst }
    fakeram7_256x34 { dict lappend member_mark $member $inst }
    default { error "Macro $name has an unexpected master $master" }
  }
}
for {set member 0} {$member < 8} {incr member} {
  foreach table {member_data member_mark} {
    if {![dict exists [set $table] $member] || [llength [dict get [set $table] $member]] != 1} {
      error "Member $member needs exactly one RAM of each size"
    }
  }
}

# MACRO ROWS
# Four member columns on the north core edge and four on the south edge, in
# two facing pairs per row. The pins of the left member of a pair face east
# (MY, or R180 in the south row) and those of the right member face west (R0,
# or MX), so both members of a pair reach their RAMs from the shared channel.
set data_master [[lindex [dict get $member_data 0] 0] getMaster]
set mark_master [[lindex [dict get $member_mark 0] 0] getMaster]
set data_width [um [$data_master getWidth]]
set data_height [um [$data_master getHeight]]
set mark_width [um [$mark_master getWidth]]
set mark_height [um [$mark_master getHeight]]

set channel [expr {($core_width - $west_band - $east_band - 4 * $data_width) / 2.0}]
if {$channel < $channel_min} {
  error [format "Channels of %.2f um are under %.0f um, so the macro rows must be redrawn" $channel $channel_min]
}
if {$channel > $channel_max} {
  set channel $channel_max
}
set row_lx [expr {round(($core_ux - $east_band - 4 * $data_width - 2 * $channel) / $site_width) * $site_width}]
puts [format "West band %.2f um, channels %.2f um, east band %.2f um" \
  [expr {$row_lx - $core_lx}] $channel [expr {$core_ux - $row_lx - 4 * $data_width - 2 * $channel}]]

set column_x [list \
  $row_lx \
  [expr {$row_lx + $data_width + $channel}] \
  [expr {$row_lx + 2 * $data_width + $channel}] \
  [expr {$row_lx + 3 * $data_width + 2 * $channel}]]

# place_macro moves each RAM onto the M4 tracks of its pins, up to half a
# track either way, so the rows are aimed one M4 pitch inside the core edge.
# The 256x34 is then stacked on the placed 256x256, four M4 pitches apart,
# and both are raised to FIRM. Abutted, the router's patch on the 256x256's
# corner pin rd_out[0] (48 nm inside the shared edge) reached the 256x34's M4
# obstruction: R05 had one M4 spacing violation at each of the eight pairs.
set m4_pitch 0.048
set mark_gap [expr {4 * $m4_pitch}]
proc place_member {member x row orient} {
  set data [lindex [dict get $::member_data $member] 0]
  set mark [lindex [dict get $::member_mark $member] 0]
  if {$row eq "north"} {
    set y_data [expr {$::core_uy - $::data_height - $::m4_pitch}]
  } else {
    set y_data [expr {$::core_ly + $::m4_pitch}]
  }
  place_macro -macro_name [$data getName] -location [list $x $y_data] -orientation $orient
  set y_data [um [[$data getBBox] yMin]]
  if {$row eq "north"} {
    set y_mark [expr {$y_data - $::mark_height - $::mark_gap}]
  } else {
    set y_mark [expr {$y_data + $::data_height + $::mark_gap}]
  }
  set x_mark $x
  if {$orient in {MY R180}} {
    set x_mark [expr {$x + $::data_width - $::mark_width}]
  }
  place_macro -macro_name [$mark getName] -location [list $x_mark $y_mark] -orientation $orient
  $data setPlacementStatus FIRM
  $mark setPlacementStatus FIRM
}

for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  place_member [lindex $north_members $column] $x north [lindex $north_orient $column]
  place_member [lindex $south_members $column] $x south [lindex $south_orient $column]
}

# MACRO LEGALITY
# Every RAM must lie inside the core, overlap no other RAM and have its M4
# pins on the M4 tracks. Any miss stops the stage.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set core_box [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "Macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "Macro [$inst getName] overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -sorted -integer $m4_tracks $center] < 0} {
      error "Macro [$inst getName] pin [[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}

# CHANNEL DENSITY
# The limit holds for global placement only, which keeps the channel mouths
# from filling with logic. Placement makes these blockages soft before
# legalization.
foreach {row members} [list north $north_members south $south_members] {
  foreach {left right} {0 1 2 3} {
    lassign [box_um [lindex [dict get $member_mark [lindex $members $left]] 0]] - mark_ly - mark_uy
    set x1 [lindex [box_um [lindex [dict get $member_data [lindex $members $left]] 0]] 2]
    set x2 [lindex [box_um [lindex [dict get $member_data [lindex $members $right]] 0]] 0]
    if {$row eq "north"} {
      set region [list $x1 [expr {$mark_ly - $mouth_depth}] $x2 $core_uy]
    } else {
      set region [list $x1 $core_ly $x2 [expr {$mark_uy + $mouth_depth}]]
    }
    create_blockage -region $region -max_density $channel_density
  }
}

# TAPS
# Rows are cut at the halo around every RAM. The kit's tap distance of 25 um
# keeps every cell within the 30 um rule, and each row piece, however short,
# gets a tap at both ends.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# CORNER BLOCKAGES
# Hard blockages fill the inner corner where each 256x34 meets its 256x256,
# because cells there can be reached from two sides only. They start one site
# past the endcap at the end of each row. A tap that falls inside one is
# removed, because no cell can sit there, and the neighbouring taps still lie
# within the 30 um rule of every cell beside it (the early sign-off check
# judges the tap distance on the placed design).
set endcap_width [um [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
foreach member [dict keys $member_data] {
  set data [lindex [dict get $member_data $member] 0]
  lassign [box_um $data] - data_ly - data_uy
  lassign [box_um [lindex [dict get $member_mark $member] 0]] mark_lx - mark_ux -
  if {[$data getOrient] in {R0 MX}} {
    set x1 [expr {$mark_ux + $halo + $endcap_width + $site_width}]
  } else {
    set x1 [expr {$mark_lx - $halo - $endcap_width - $site_width - $corner}]
  }
  if {$member in $north_members} {
    set y1 [expr {$data_ly - $halo - $corner}]
  } else {
    set y1 [expr {$data_uy + $halo}]
  }
  set blockage [create_blockage -region [list $x1 $y1 [expr {$x1 + $corner}] [expr {$y1 + $corner}]]]
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set tap [$inst getBBox]
    if {[$tap xMin] < [$box xMax] && [$box xMin] < [$tap xMax] &&
        [$tap yMin] < [$box yMax] && [$box yMin] < [$tap yMax]} {
      puts "Tap [$inst getName] in the corner blockage of member $member is removed"
      odb::dbInst_destroy $inst
    }
  }
}

# PINS
# Pins are spread evenly over their span on the layer's own tracks.
proc port_name {port} {
  return [string map {\\ {}} $port]
}
foreach bterm [$block getBTerms] {
  set port_terms([port_name [$bterm getName]]) $bterm
}

proc place_pin_run {ports layer side low high} {
  set layer_obj [[ord::get_db_tech] findLayer $layer]
  set grid [$::block findTrackGrid $layer_obj]
  if {$side in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set usable {}
  foreach track $tracks {
    if {$track >= round($low * $::dbu) && $track <= round($high * $::dbu)} {
      lappend usable $track
    }
  }
  set count [llength $ports]
  set step [expr {[llength $usable] / $count}]
  if {$step < 2} {
    error "$count pins do not fit on $layer between $low and $high um"
  }
  set index [expr {([llength $usable] - $step * ($count - 1)) / 2}]
  set length 0.24
  set width [um [$layer_obj getWidth]]
  foreach port $ports {
    if {![info exists ::port_terms($port)]} {
      error "The netlist has no port $port"
    }
    set track [um [lindex $usable $index]]
    switch $side {
      west { set location [list [expr {$length / 2}] $track]; set size [list $length $width] }
      east { set location [list [expr {$::die_ux - $length / 2}] $track]; set size [list $length $width] }
      south { set location [list $track [expr {$length / 2}]]; set size [list $width $length] }
      north { set location [list $track [expr {$::die_uy - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name [$::port_terms($port) getName] -layer $layer -location $location -pin_size $size
    incr index $step
  }
}

# Receive and transmit pins go in eight slices of one eighth of the core
# height each, member 0 at the top.
set slice [expr {$core_height / 8.0}]
for {set member 0} {$member < 8} {incr member} {
  set rx_ports [list "rx_valid\[$member\]"]
  set tx_ports [list "tx_valid\[$member\]" "tx_pull\[$member\]"]
  for {set bit 131} {$bit >= 0} {incr bit -1} {
    lappend rx_ports "rx_data\[[expr {132 * $member + $bit}]\]"
    lappend tx_ports "tx_data\[[expr {132 * $member + $bit}]\]"
  }
  set high [expr {$core_uy - $member * $slice}]
  set low [expr {$high - $slice}]
  place_pin_run [lreverse $rx_ports] M4 west $low $high
  place_pin_run [lreverse $tx_ports] M4 east $low $high
}

# The ring pins sit over the north end of the west channel, on their way
# down to the ring node in the centre band. Clock, reset and test pins sit
# below the south end of the same channel, so the clocks run straight up it
# to the clock mux in the middle of the die. The scan pins use the east
# channel.
set west_channel [list [expr {[lindex $column_x 0] + $data_width + $halo}] [expr {[lindex $column_x 1] - $halo}]]
set east_channel [list [expr {[lindex $column_x 2] + $data_width + $halo}] [expr {[lindex $column_x 3] - $halo}]]

set ring_ports [list ring_in_valid]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend ring_ports "ring_in_data\[$bit\]"
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend ring_ports "ring_node_id\[$bit\]"
}
lappend ring_ports ring_out_valid
for {set bit 0} {$bit < 64} {incr bit} {
  lappend ring_ports "ring_out_data\[$bit\]"
}
place_pin_run $ring_ports M5 north {*}$west_channel

set control_ports {rst_core_n clk_sel test_mode clk_pll_a clk_pll_b clk_ring clk_scan scan_en rst_ring_n}
place_pin_run $control_ports M5 south {*}$west_channel

set scan_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_run $scan_ports M5 south {*}$east_channel

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "Port [port_name [$bterm getName]] has no pin"
  }
}

# ROUTING LAYERS
# The RAMs block M1 to M4 only, so buses can cross them on M5 to M7.
set_routing_layers -signal $signal_layers -clock $clock_layers

# OUTPUT
# The picture draws every cell and leaves out the supply nets.
write_db $flow_dir/3_floorplan.odb
save_image -width 1400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} $flow_dir/3_floorplan.png
