source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} elseif {$stage eq "6_final" && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  # the final parasitics annotate each corner, since one read leaves the fast corner unannotated
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[string match {[56]_*} $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
if {![string match {[123]_*} $stage]} {
  set_propagated_clock [all_clocks]
}

puts "== setup, slow corner"
report_checks -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1
puts "wns_slow [sta::worst_slack -max -corner slow]"
puts "tns_slow [sta::total_negative_slack -corner slow -max]"
puts "== hold, fast corner"
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
puts "whs_fast [sta::worst_slack -min -corner fast]"

puts "== area"
report_design_area
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "vt %-2s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
