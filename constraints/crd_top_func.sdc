# times in ps, loads in fF

# core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# clock tree
set_max_transition 75 -clock_path [all_clocks]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# test controls
# the layout flow sets FLOW_SCAN_FREE, so that shift paths get hold repair there
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # scan_en and scan_mode are 0 in functional operation
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
  # the test controls switch only in shift, at 10 ns: the flow keeps their hold repair and drops their
  # setup at 909 ps, where sign-off holds them at 0
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# scan hops between levels
# a slice's scan input reaches only the SI pin of its chain's first scan flip-flop, which is captured
# only with scan_en at 1, so the hop's setup is left to the shift mode and its hold is kept here; the
# layout check's scan:inputs item shows the first part on each slice layout
set_false_path -setup -to [get_pins u_slice*/scan_in*]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ingress link
set_input_delay {*}$core -max 590 [get_ports -filter "direction == input" ing_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ing_*]
set_output_delay {*}$core -max 590 [get_ports -filter "direction == output" ing_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ing_*]

# egress link
set_input_delay {*}$core -max 410 [get_ports -filter "direction == input" egr_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" egr_*]
set_output_delay {*}$core -max 410 [get_ports -filter "direction == output" egr_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" egr_*]

# control ring
set_input_delay {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan ports, static in functional operation
# a chain ends in a slice, whose scan outputs come some 590 ps after the clock at the slice's pin, so
# the scan ports get a third of the period outside
set_input_delay {*}$core -max 300 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# asynchronous resets
# each reset enters a two-stage synchronizer on its own clock and has no clock of its own. With
# scan_mode at 0 the bypass cell blocks every other path, so this bounds the wire to the first stage.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# the flow keeps the resets' hold, which the shift mode times against the tester's reset, so that
# repair pads it
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # a reset edge is resolved by the synchronizer, so it has no hold requirement
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
} else {
  set_input_delay {*}$core -min 0 [get_ports core_rst_n]
  set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
}

# core and ring crossings
# counters and acknowledges cross to the ring by a held-data handshake whose request passes two
# synchronizer stages, so the held data needs to arrive within one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# configuration and requests cross to the core by the same handshake
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the clocks are asynchronous and the handshake holds the data for two cycles of the capturing clock
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the same holds from ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
