create_clock -name pll_a -period 888.889 [get_ports clk_pll_a]
create_clock -name pll_b -period 1600 [get_ports clk_pll_b]
create_generated_clock -name core -source [get_ports clk_pll_b] -master_clock pll_b -divide_by 1 -combinational \
  [get_pins u_clock_control.u_core_mux.u_root.u_drive/Y]
set_case_analysis 1 [get_ports clk_sel]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
