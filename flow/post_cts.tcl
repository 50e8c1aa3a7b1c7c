# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
