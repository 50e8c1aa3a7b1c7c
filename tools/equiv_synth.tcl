# the flow's synthesis script, run again with its inner stages kept as hints for the proof
set stages_dir [lindex $argv 1]/stages
set thread_limit $::env(EQUIV_THREADS)

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::stages_dir
}

rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::thread_limit)}]
}

source [file join [file dirname [info script]] synth.tcl]
