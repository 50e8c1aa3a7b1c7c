# A trial tree on the placed top derives the latency that the slices' clock pins ask of the tree, so
# that the slices' registers meet the mean clock arrival of the top's own registers. The result
# goes to 3_6_clock_slices.tcl, which the tree stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# the tree builder takes a slice's insertion delay from its view, as the mean of the rise and fall
# clock tree paths at zero slew; the slice's routed tree puts its flip-flops at their mean arrival
set views $::env(FLOW_SLICE_VIEWS)
set file [open $views/crd_slice_slow.lib]
set text [read $file]
close $file
set clock_pin [string first {pin("core_clk")} $text]
if {$clock_pin < 0} {
  error "no core_clk pin in $views/crd_slice_slow.lib"
}
set arc [string first "timing_type : max_clock_tree_path;" $text $clock_pin]
if {$arc < 0} {
  error "no max_clock_tree_path arc on core_clk in $views/crd_slice_slow.lib"
}
foreach edge {rise fall} {
  if {![regexp -start $arc "cell_$edge\\(\[^)\]*\\)\[^v\]*values\\(\"(\[0-9.\]+)," $text -> delay($edge)]} {
    error "no cell_$edge values on the max_clock_tree_path arc in $views/crd_slice_slow.lib"
  }
}
set insertion [expr {($delay(rise) + $delay(fall)) / 2.0}]
set file [open $views/crd_slice_slow_clock.txt]
set line [gets $file]
close $file
if {![regexp {^mean_clock_arrival_ps ([\d.]+) } $line -> slice_mean]} {
  error "unread line in $views/crd_slice_slow_clock.txt: $line"
}
set ::clock_trial_latency [expr {$insertion - $slice_mean}]
puts [format "clock trial: view insertion %.1f ps, slice flip-flops at %.1f ps, first latency %.1f ps" \
  $insertion $slice_mean $::clock_trial_latency]

# the tree stage's own steps
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the top's registers against the slices' registers, at the slow corner
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock == 1"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master ne "crd_slice" && ![string match fakeram* $master]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set slice_arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == crd_slice" *] -filter "name == core_clk"] {
  lappend slice_arrivals [expr {[get_property $pin arrival_max_rise] + $slice_mean}]
}
if {[llength $slice_arrivals] != 4} {
  error "expected four slice clock pins, found [llength $slice_arrivals]"
}
set slices [expr {[tcl::mathop::+ {*}$slice_arrivals] / 4.0}]
set latency [expr {$::clock_trial_latency - ($slices - $top_mean)}]
puts [format "clock trial: top's %d registers at %.1f ps, slices' registers at %.1f ps, latency %.1f ps" \
  [llength $arrivals] $top_mean $slices $latency]
set file [open $::env(RESULTS_DIR)/3_6_clock_slices.tcl w]
puts $file [format "set slice_clock_latency %.1f" $latency]
close $file
puts "clock trial: done"
