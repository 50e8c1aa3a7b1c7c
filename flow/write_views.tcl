# one session for each corner, which CORNERS names
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

set built [expr {[string index $stage 0] >= 4}]
set ::clock_tree_built $built
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}

# the view counts from the clock pin, so the source latency stays out of it
set_clock_latency -source 0 [all_clocks]

# beside the database, or in VIEWS_DIR for the hand-off
set views $::env(RESULTS_DIR)
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
set corner $::env(CORNERS)
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# mean clock arrival at the flip-flops from the clock pin, which the top's tree aims the slices'
# registers at (flow/crd_top/clock_trial.tcl)
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  error "no flip-flop clock pins"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $views/$::env(DESIGN_NAME)_${corner}_clock.txt w]
puts $file [format "mean_clock_arrival_ps %.2f flip_flops %d" $mean [llength $arrivals]]
close $file
