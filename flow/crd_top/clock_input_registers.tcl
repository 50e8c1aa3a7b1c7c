source [file join [file dirname [file dirname [info script]]] pre_cts.tcl]

# input registers
set inputs [get_ports -filter "direction == input" {ing_* egr_*}]
set clock_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set clock_pin [sta::find_pin [get_full_name [$pin instance]]/CLK]
  if {$clock_pin ne "" && $clock_pin ni $clock_pins} {
    lappend clock_pins $clock_pin
  }
}

# the tree clocks them 20 ps later than the rest (clock_tree_synthesis -latency_as_skew): the stage
# estimates place their clock wires in the west channel late, so hold repair pads the input paths
# more than the routed layout needs, and the later capture gives that setup back at the slow corner
set_clock_latency 20 $clock_pins
puts "clock: [llength $clock_pins] input registers clocked 20 ps late"

# The tree balances the slices' clock pins by the clock tree path of their timing view, and that put
# the slices' registers 31 ps after the top's own at the slow corner in flat timing (run closure-a),
# while the chip's tree balances the DMA's and the analysis engine's registers to the mean over all
# of them. The slices' clock pins are asked for 28 ps less, which the tree builds as skew.
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == crd_slice" *] -filter "name == core_clk"]
set_clock_latency -28 $slice_pins
puts "clock: [llength $slice_pins] slice clock pins 28 ps early"
