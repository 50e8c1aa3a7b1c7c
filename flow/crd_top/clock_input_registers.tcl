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

# The tree balances the slices' clock pins by the insertion delay of their timing view, which is not
# where the slice's routed tree puts its registers, and the tree lands the pins off its own aim. The
# latency that the slices' pins ask for is derived by a trial tree on the same placement
# (clock_trial.tcl), so that the slices' registers meet the mean arrival of the top's own.
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == crd_slice" *] -filter "name == core_clk"]
if {[info exists ::clock_trial_latency]} {
  set slice_clock_latency $::clock_trial_latency
} else {
  source $::env(RESULTS_DIR)/3_6_clock_slices.tcl
}
set_clock_latency $slice_clock_latency $slice_pins
puts "clock: [llength $slice_pins] slice clock pins at [format %.1f $slice_clock_latency] ps"
