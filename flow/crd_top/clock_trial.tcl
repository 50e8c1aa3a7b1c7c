# A trial tree on the placed top measures where a latency asked at the slices' clock pins puts the
# slices' registers against the mean arrival of the top's own registers. The tree stage repeats
# these sessions (Makefile, stage clock_trial) and keeps the latency whose tree lands closest, which
# it then builds again unchanged. Without CLOCK_TRIAL_LATENCY the first latency to try comes from
# the slice's view and its routed tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# the tree builder takes a slice's insertion delay from its view, as the mean of the rise and fall
# clock tree paths at zero slew; the slice's routed tree puts its flip-flops at their mean arrival
# from an ideal clock edge, and a slower edge at the pin adds what the view's rise path adds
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
  if {![regexp -start $arc "cell_$edge\\((\[^)\]*)\\)\[^v\]*values\\(\"(\[0-9.,\]+)\"" $text -> template($edge) values($edge)]} {
    error "no cell_$edge values on the max_clock_tree_path arc in $views/crd_slice_slow.lib"
  }
}
if {![regexp "lu_table_template\\($template(rise)\\)\[^x\]*index_1\\(\"(\[0-9.,\]+)\"" $text -> slews]} {
  error "no index of $template(rise) in $views/crd_slice_slow.lib"
}
set slews [split $slews ,]
set rises [split $values(rise) ,]
set insertion [expr {([lindex $rises 0] + [lindex [split $values(fall) ,] 0]) / 2.0}]

proc slew_delay {slew} {
  global slews rises
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $slews $i]
  set x1 [lindex $slews [expr {$i + 1}]]
  set y0 [lindex $rises $i]
  set y1 [lindex $rises [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) - [lindex $rises 0]}
}

set file [open $views/crd_slice_slow_clock.txt]
set line [gets $file]
close $file
if {![regexp {^mean_clock_arrival_ps ([\d.]+) } $line -> slice_mean]} {
  error "unread line in $views/crd_slice_slow_clock.txt: $line"
}
if {[info exists ::env(CLOCK_TRIAL_LATENCY)]} {
  set ::clock_trial_latency $::env(CLOCK_TRIAL_LATENCY)
} else {
  set ::clock_trial_latency [format %.1f [expr {$insertion - $slice_mean}]]
}
puts [format "clock trial: view insertion %.1f ps, slice flip-flops at %.1f ps, latency tried %.1f ps" \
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
  set slew [get_property $pin slew_max]
  lappend slice_arrivals [expr {[get_property $pin arrival_max_rise] + $slice_mean + [slew_delay $slew]}]
}
if {[llength $slice_arrivals] != 4} {
  error "expected four slice clock pins, found [llength $slice_arrivals]"
}
set slices [expr {[tcl::mathop::+ {*}$slice_arrivals] / 4.0}]
set offset [expr {$slices - $top_mean}]
puts [format "clock trial: top's %d registers at %.1f ps, slices' registers at %.1f ps" \
  [llength $arrivals] $top_mean $slices]
puts [format "clock trial: latency %.1f offset %.1f next %.1f" $::clock_trial_latency $offset \
  [expr {$::clock_trial_latency - $offset}]]
