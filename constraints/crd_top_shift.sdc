# times in ps, loads in fF

# shift clocks
# the tester drives both clocks from one source, so they are timed as one synchronous pair
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# clock tree
set_max_transition 75 -clock_path [all_clocks]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# scan shift
# both test controls are held at 1 for the whole shift
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# crossings in shift
# with scan_en at 1 every flip-flop captures SI, so the data pins of core flip-flops that ring
# registers feed capture nothing in shift; their hold against the ring clock is left out, while the
# chain's own hop from ring to core keeps its check
set core_data_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks ring_clk] -to $core_data_pins
# the test enable holds every clock gate open in shift, so the enables that ring registers feed
# capture nothing either
set core_gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set_false_path -hold -from [get_clocks ring_clk] -to $core_gate_enables

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# all ports at the tester's 35% of the period
set core_inputs [get_ports -filter "direction == input" {core_rst_n ing_* egr_* scan_*}]
set core_outputs [get_ports -filter "direction == output" {ing_* egr_* scan_*}]
set_input_delay {*}$core -max 3500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 3500 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -max 3500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
