# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# scan hops follow the leaf clock nets, so that few of them need hold cells
source [file join [file dirname [info script]] scan_reorder.tcl]

estimate_parasitics -placement
repair_timing_helper
if {[info exists ::env(FLOW_PORT_BUFFERS)]} {
  source [file join [file dirname [info script]] port_buffers.tcl]
}
detailed_placement
