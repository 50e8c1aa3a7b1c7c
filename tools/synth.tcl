# words: top module, output folder, constraints, sources
lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# hardened blocks that stay instances, the macros' Liberty, and parameter overrides for studies
set hard_macros [expr {[info exists ::env(HARD_MACROS)] ? $::env(HARD_MACROS) : {}}]
set hard_libs [expr {[info exists ::env(HARD_LIBS)] ? $::env(HARD_LIBS) : {}}]
set parameters [expr {[info exists ::env(TOP_PARAMETERS)] ? $::env(TOP_PARAMETERS) : {}}]

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# slow corner, LVT first: it sets the units and gives the flip-flops
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# macros, typical view only
foreach lib $hard_libs {
  read_liberty $lib
}

# cells the layout can't use or swap for scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_dont_use {DFFHQN*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R}

# the kit's only full adder comes in one weak size: the lane multiply placed 100 to 120 ps slower on its
# chains of FAx1 than synthesis counted, so adders are built from other cells
set_dont_use {FAx1_ASAP7_75t_*}

# registers stay as written, for the equivalence and structure checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
foreach box $hard_macros {
  lappend options -blackbox $box
}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, enabled or not
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# the reset synchronizers' test bypass stays one cell, so that case analysis on scan_mode blocks the
# raw reset there
set bypass [get_cells -hierarchical -quiet -filter "ref_name =~ AO22x2_ASAP7_75t_L"]
if {[llength $bypass]} {
  set_dont_touch $bypass
}

# the constraints derate cells and wires by 5%, which the layout estimate leaves out, and placement
# has added 100 to 200 ps on the lane paths, so synthesis aims at 85% of the period; at 90% the
# slice's 13 x 10 rANS multiply placed at -112.8 ps, at 85% the slice placed at +22.9 ps
set_layout_estimate -figures {derate 0.05 aim 0.85}

synthesize
write_verilog -noattr $out_dir/synth.v

report_cell_usage > $out_dir/synth_cells.rpt
stat > $out_dir/synth_stat.rpt
report_estimate > $out_dir/synth_estimate.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
