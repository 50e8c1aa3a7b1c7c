# one session for each level, mode, corner (CORNERS names one) and step, write or check
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set step $::env(HANDOFF_STEP)
set label "$::env(DESIGN_NAME) $::env(HANDOFF_MODE) $corner"

# worst setup and hold slack, overall and at every port
proc measure {} {
  set figures [list setup [worst_slack -max] hold [worst_slack -min]]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    lappend figures "setup:$name" [get_property $port slack_max] "hold:$name" [get_property $port slack_min]
  }
  return $figures
}

# timing as sign-off sets it up, clocks propagated after the constraints
proc time_design {sdc spef} {
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # a constraint that asked for an arrival leaves reduced nets behind, so the parasitics come again
  read_spef $spef
}

proc fail {message} {
  puts "handoff sdc: $::label: $message: FAIL"
  exit 1
}

# the constraints again, one complete command at a time: the helper's lines go, each port reference
# is put in its place, and each switch on the flow's variables keeps the branch that sign-off reads
proc rewrite {text references} {
  set lines {}
  set comments {}
  set command ""
  foreach line [split $text \n] {
    append command $line
    if {![info complete $command\n]} {
      append command \n
      continue
    }
    set full $command
    set trimmed [string trim $command]
    set command ""

    if {[string match #* $trimmed]} {
      lappend comments $full
      continue
    }
    if {$trimmed eq ""} {
      lappend lines {*}$comments {}
      set comments {}
      continue
    }
    if {[regexp {^source\s+\S*signoff\S*$} $trimmed] || [regexp {^set\s+\w+\s+\[at_mean_arrival\s} $trimmed]} {
      continue
    }
    if {[regexp {^source\s} $trimmed]} {
      fail "sources another file: $trimmed"
    }

    # the comments above a switch explain the flow's branch and go with it, all but a leading label
    if {[regexp {^if\s} $trimmed] && [string match {*::env(*} [lindex $trimmed 1]]} {
      set labels {}
      foreach comment $comments {
        if {[llength [split [string trim $comment "# "]]] > 5} {
          break
        }
        lappend labels $comment
      }
      lappend lines {*}$labels
      set comments {}
      set words [lrange $trimmed 0 end]
      if {[llength $words] ni {3 5} || ([llength $words] == 5 && [lindex $words 3] ne "else")} {
        fail "unexpected switch: $trimmed"
      }
      set body [lindex $words 2]
      if {![expr [lindex $words 1]]} {
        set body [expr {[llength $words] == 5 ? [lindex $words 4] : ""}]
      }
      set inner {}
      foreach body_line [split [string trim $body \n] \n] {
        regsub {^  } $body_line {} body_line
        lappend inner $body_line
      }
      lappend lines {*}[rewrite [join $inner \n] $references]
      continue
    }

    dict for {name words} $references {
      set full [string map [list "{*}\$$name " "$words "] $full]
      if {[regexp "\\$$name\\M" $full]} {
        fail "reference $name used otherwise: $trimmed"
      }
    }
    lappend lines {*}$comments $full
    set comments {}
  }
  return [concat $lines $comments]
}

if {$step eq "write"} {
  read_db $::env(HANDOFF_DB)
  read_spef $::env(HANDOFF_SPEF)

  # the flow's switches stay off, as in sign-off
  foreach switch {FLOW_SCAN_FREE FLOW_VIEWS} {
    unset -nocomplain ::env($switch)
  }
  time_design $::env(HANDOFF_SDC) $::env(HANDOFF_SPEF)

  # each port reference, as the constraints evaluated it
  set source [open $::env(HANDOFF_SDC)]
  set text [read $source]
  close $source
  set references {}
  set arrivals {}
  foreach {line name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    set words {}
    foreach {option value} [set ::$name] {
      if {$option eq "-reference_pin"} {
        set pin [get_full_name $value]
        if {[string match {*[{}]*} $pin]} {
          fail "reference pin $pin can't be quoted"
        }
        set value "\[get_pins {$pin}\]"
      } elseif {[string match *_p_Clock $value]} {
        set value [get_name $value]
      }
      lappend words $option $value
    }
    dict set references $name [join $words]
    lappend arrivals [list $clock [format %.1f [mean_clock_arrival $clock]] ps]
    puts "handoff sdc: $label: $clock reference [join $words], mean arrival [lindex $arrivals end 1] ps"
  }
  if {![dict size $references]} {
    fail "no port reference in $::env(HANDOFF_SDC)"
  }

  set figures [measure]
  set record [open $::env(HANDOFF_SLACK) w]
  foreach {item slack} $figures {
    puts $record "$item $slack"
  }
  close $record

  # the constraints standing alone
  set lines [rewrite $text $references]
  foreach word {at_mean_arrival mean_clock_arrival ::env( signoff} {
    if {[string first $word [join $lines \n]] >= 0} {
      fail "the written constraints still hold $word"
    }
  }
  set sink [open $::env(HANDOFF_OUT) w]
  puts $sink "# $label, written on the final layout from [file tail $::env(HANDOFF_SDC)]"
  puts $sink "# port delays count from a reference pin, a register clock pin whose arrival at this corner is"
  puts $sink "# the mean over the registers: [join [lmap arrival $arrivals {join $arrival}] {, }]"
  regsub -all {\n{3,}} [join $lines \n] \n\n text
  puts $sink $text
  close $sink
  puts "handoff sdc: $label: written, [expr {[llength $figures] / 2}] figures recorded"
  exit 0
}

# the netlist with its parasitics and the written constraints alone
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

set source [open $::env(HANDOFF_OUT)]
set text [read $source]
close $source
foreach word {at_mean_arrival mean_clock_arrival ::env(} {
  if {[string first $word $text] >= 0} {
    fail "the written constraints hold $word"
  }
}
if {[regexp -line {^\s*source\s} $text]} {
  fail "the written constraints source a file"
}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  if {[llength [get_pins $pin]] != 1} {
    fail "reference pin $pin names [llength [get_pins $pin]] pins"
  }
}
time_design $::env(HANDOFF_OUT) $::env(HANDOFF_SPEF)

# every figure as the committed constraints gave it, within 0.01 ps
set record [open $::env(HANDOFF_SLACK)]
set expected {}
foreach line [split [string trim [read $record]] \n] {
  dict set expected {*}$line
}
close $record
set figures [measure]
if {[llength $figures] != 2 * [dict size $expected]} {
  fail "[expr {[llength $figures] / 2}] figures against [dict size $expected]"
}
set differ 0
foreach {item slack} $figures {
  if {![dict exists $expected $item]} {
    fail "no figure $item in the record"
  }
  set before [dict get $expected $item]
  set same [expr {$slack eq $before}]
  if {!$same && [string is double -strict $slack] && [string is double -strict $before]} {
    set same [expr {abs($slack - $before) <= 0.01}]
  }
  if {!$same} {
    incr differ
    if {$differ <= 10} {
      puts "handoff sdc: $label: $item $slack against $before"
    }
  }
}
set summary [format "setup %.2f ps against %.2f, hold %.2f ps against %.2f, %d figures, %d differ" \
  [dict get $figures setup] [dict get $expected setup] [dict get $figures hold] [dict get $expected hold] \
  [dict size $expected] $differ]
if {$differ} {
  fail $summary
}
puts "handoff sdc: $label: $summary: PASS"
