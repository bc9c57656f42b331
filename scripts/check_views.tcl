set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# VIEWS
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIBERTY)
read_verilog $::env(CHECK_WRAPPER)
link_design nilgiri_xc_pair

# CLOCKS
switch $mode {
  func_a { lassign {pll_a 0 27 400 578} core_clock select setup_uncertainty receive transmit }
  func_b { lassign {pll_b 1 48 720 1040} core_clock select setup_uncertainty receive transmit }
  default { error "No port budgets for mode $mode" }
}
create_clock -name pll_a -period 888.889 [get_ports clk_pll_a]
create_clock -name pll_b -period 1600 [get_ports clk_pll_b]
create_clock -name ring -period 4000 [get_ports clk_ring]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks $core_clock]
set_clock_uncertainty -setup 120 [get_clocks ring]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
set_case_analysis $select [get_ports clk_sel]
set_case_analysis 0 [get_ports {test_mode scan_en}]
# Each copy's node address is tied off, as on the chip.
foreach {ports value} {west_node_id 1 east_node_id 2} {
  for {set bit 0} {$bit < 6} {incr bit} {
    set_case_analysis [expr {($value >> $bit) & 1}] [get_ports "${ports}\[$bit\]"]
  }
}

# PORT BUDGETS
# The wrapper's clocks are ideal at its ports, so these figures show that
# every arc is there, not the chip's slack.
set_input_delay -clock $core_clock -max $receive [get_ports {rx_valid* rx_data*}]
set_input_delay -clock $core_clock -min 30 [get_ports {rx_valid* rx_data*}]
set_input_delay -clock $core_clock -max $transmit [get_ports {tx_pull* west_pull*}]
set_input_delay -clock $core_clock -min 30 [get_ports {tx_pull* west_pull*}]
set_output_delay -clock $core_clock -max $transmit [get_ports {tx_valid* tx_data*}]
set_output_delay -clock $core_clock -min 0 [get_ports {tx_valid* tx_data*}]
set_input_delay -clock ring -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay -clock ring -min 30 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay -clock ring -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay -clock ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# GROUPS
proc group_result {group objects} {
  set timed 0
  set untimed -
  set worst_setup 1e30
  set worst_hold 1e30
  set setup_end -
  set hold_end -
  foreach object $objects {
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] ||
        abs($setup) > 1e20 || abs($hold) > 1e20} {
      if {$untimed eq "-"} {
        set untimed [get_full_name $object]
      }
      continue
    }
    incr timed
    if {$setup < $worst_setup} {
      set worst_setup $setup
      set setup_end [get_full_name $object]
    }
    if {$hold < $worst_hold} {
      set worst_hold $hold
      set hold_end [get_full_name $object]
    }
  }
  puts [join [list group $group [llength $objects] $timed $worst_setup $setup_end $worst_hold $hold_end $untimed] "\t"]
}

group_result receive [get_pins {u_west/rx_valid* u_west/rx_data*}]
group_result pull [get_pins {u_west/tx_pull* u_east/tx_pull*}]
group_result link [get_pins {u_east/rx_valid* u_east/rx_data*}]
group_result transmit [get_ports {tx_valid* tx_data*}]
group_result ring_in [get_pins {u_west/ring_in_valid u_west/ring_in_data*}]
group_result ring_link [get_pins {u_east/ring_in_valid u_east/ring_in_data*}]
group_result ring_out [get_ports {ring_out_valid ring_out_data*}]

# PATHS
puts "Worst port to register path of $mode at $corner"
report_checks -path_delay max -to [get_pins {u_west/rx_valid* u_west/rx_data*}] -format full_clock_expanded
report_checks -path_delay min -to [get_pins {u_west/rx_valid* u_west/rx_data*}] -format full_clock_expanded
puts "Worst path between the two copies of $mode at $corner"
report_checks -path_delay max -to [get_pins {u_east/rx_valid* u_east/rx_data*}] -format full_clock_expanded
puts "Worst register to port path of $mode at $corner"
report_checks -path_delay max -to [get_ports {tx_valid* tx_data*}] -format full_clock_expanded
