# times in ps, loads in fF

# shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# clock tree
set_max_transition 75 -clock_path [all_clocks]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# scan shift
# both test controls are held at 1 for the whole shift
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# port electrical
# the slice's timing views are written without drivers, because a view would count the clock port's driver into every arc
if {![info exists ::env(FLOW_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set data_inputs [all_inputs -no_clocks]
set_load 11 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# all ports, scan chains included, at the tester's 35% of the period
set_input_delay {*}$core -max 3500 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max 3500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
