set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# cells and macros of the corner and the slice's macros; the slice comes from its netlist, so its own
# views stay out
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library [concat $libraries $::env(FLAT_SLICE_LIBS)] {
  if {![string match crd_slice* [file tail $library]]} {
    read_liberty $library
  }
}

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design crd_top

# parasitics of the top and of each slice
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $::slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}

# the sign-off reading of the constraints: the tree is built and the test controls are held. The
# parasitics go first, because the port budgets take their reference register from the clock arrivals
# as the constraints are read, and again after, because the constraints' loads are timed only from
# the next reading.
read_parasitics
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(FLAT_SDC)
read_parasitics
set_propagated_clock [all_clocks]

# the constraints end the scan hops' false path at the slices' scan inputs, which are hierarchical pins
# here and end no path, so the same exception is given through them
if {$mode eq "func"} {
  set_false_path -setup -through [get_pins u_slice*/scan_in*]
}

puts "== flat timing, $corner corner, $mode mode"
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1

# the level of a pin: the slice instance that holds it, or top
proc level {pin} {
  set name [get_full_name $pin]
  set slash [string first / $name]
  if {$slash > 0 && [string match u_slice* $name]} {
    return [string range $name 0 $slash-1]
  }
  return top
}

# start and end pins of each level: registers and macros
set levels [concat top $::slices]
foreach name $levels {
  set starts($name) {}
  set ends($name) {}
}
foreach pin [all_registers -clock_pins] {
  lappend starts([level $pin]) $pin
}
foreach pin [all_registers -data_pins] {
  lappend ends([level $pin]) $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend starts([level $pin]) $pin
    } else {
      lappend ends([level $pin]) $pin
    }
  }
}
set slice_starts {}
set slice_ends {}
foreach slice $slices {
  lappend slice_starts {*}$starts($slice)
  lappend slice_ends {*}$ends($slice)
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# worst path of a selection at a check, as "slack from START to END", or none; the worst path of each
# label is kept as a report, because a path does not outlive the next search
array set reports {}
proc worst {check label args} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    if {$worst eq {} || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq {}} {
    return none
  }
  set slack [expr {[$worst slack] * 1e12}]
  set key "$check $label"
  if {![info exists ::reports($key)] || $slack < [lindex $::reports($key) 0]} {
    with_output_to_variable text {sta::report_path_ends [list $worst]}
    set ::reports($key) [list $slack $text]
  }
  format "%.1f from %s to %s" $slack [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]
}

# mean clock arrival of the rising-edge registers, midway between early and late, over all registers
# and over the top's own; macros and clock gates are no sinks of the tree
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
proc reference {clock scope pin} {
  format "reference %s %s %.1f early %.1f late %.1f %s" $clock $scope [arrival $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]
}

# the constraints count port budgets from the register that at_mean_arrival picks; the top's own
# reference is the top register nearest the top's mean, as a session of the top alone would pick it
puts "== means"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sum 0.0
  set count 0
  set top {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set gate 0
    foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set time [arrival $pin]
    set sum [expr {$sum + $time}]
    incr count
    if {[level $pin] eq "top"} {
      lappend top [list $time $pin]
    }
  }
  set top_sum [tcl::mathop::+ 0.0 {*}[lmap entry $top {lindex $entry 0}]]
  set top_mean [expr {$top_sum / max(1, [llength $top])}]
  puts [format "mean %s all %.1f top %.1f registers %d %d" $name [expr {$sum / max(1, $count)}] $top_mean \
    $count [llength $top]]

  set words [at_mean_arrival $name]
  set at [lsearch $words -reference_pin]
  if {$at >= 0} {
    puts [reference $name constraints [lindex $words $at+1]]
  }
  set nearest [lindex [lsort -real -index 0 [lmap entry $top {
    list [expr {abs([lindex $entry 0] - $top_mean)}] [lindex $entry 1]
  }]] 0 1]
  if {$nearest ne {}} {
    puts [reference $name top $nearest]
  }
}

# every path falls in one class by the levels of its ends; scan shift and the crossings are shown as
# well
puts "== classes"
foreach check {setup hold} {
  puts "worst $check [format %.1f [sta::worst_slack -[expr {$check eq "setup" ? "max" : "min"}]]]"
  puts "class $check input_output [worst $check input_output -from $inputs -to $outputs]"
  puts "class $check input_top [worst $check input_top -from $inputs -to $ends(top)]"
  puts "class $check input_slices [worst $check input_slices -from $inputs -to $slice_ends]"
  puts "class $check top_output [worst $check top_output -from $starts(top) -to $outputs]"
  puts "class $check slices_output [worst $check slices_output -from $slice_starts -to $outputs]"
  puts "class $check register_top [worst $check register_top -from $starts(top) -to $ends(top)]"
  foreach slice $slices {
    set others {}
    foreach other $slices {
      if {$other ne $slice} {
        lappend others {*}$ends($other)
      }
    }
    puts "class $check register_$slice [worst $check register_$slice -from $starts($slice) -to $ends($slice)]"
    puts "class $check top_$slice [worst $check top_$slice -from $starts(top) -to $ends($slice)]"
    puts "class $check ${slice}_top [worst $check ${slice}_top -from $starts($slice) -to $ends(top)]"
    puts "class $check ${slice}_slices [worst $check ${slice}_slices -from $starts($slice) -to $others]"
  }
  set scan_ends [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI"]
  puts "extra $check scan_shift [worst $check scan_shift -to $scan_ends]"
  if {[llength [all_clocks]] > 1} {
    puts "extra $check core_ring [worst $check core_ring -from [get_clocks core_clk] -to [get_clocks ring_clk]]"
    puts "extra $check ring_core [worst $check ring_core -from [get_clocks ring_clk] -to [get_clocks core_clk]]"
  }
}

# slice interfaces in each placement, each direction through the slice's pins
puts "== slice ports"
set groups {blk blk_* ref_req ref_req_* ref_rsp ref_rsp_* ref_low ref_low_* rec rec_* ctl ctl_* evt evt_* \
  scan scan_* reset core_rst_n}
foreach check {setup hold} {
  foreach slice $slices {
    foreach {group pattern} $groups {
      foreach direction {input output} {
        set pins [get_pins -quiet $slice/$pattern -filter "direction == $direction"]
        if {[llength $pins]} {
          puts "port $check $slice $group $direction [worst $check port -through $pins]"
        }
      }
    }
  }
}

proc registers {pattern low count} {
  set cells {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend cells {*}[get_cells -quiet "${pattern}\\\[$bit\\\]*"]
  }
  return $cells
}

# the seven cycles of the reference read, edge to edge, for every slice and bank
if {$mode eq "func"} {
  puts "== reference read stages"
  foreach check {setup hold} {
    foreach slice $slices {
      set index [string index $slice end]
      set requests [concat [registers u_refwin.request_word [expr {24 * $index}] 24] \
        [registers u_refwin.queue_word [expr {96 * $index}] 96]]
      set crossbar [registers u_refwin.u_xbar.output_data [expr {256 * $index}] 256]
      set returns [registers u_refwin.u_xbar.rsp_data [expr {256 * $index}] 256]
      set request_ports [get_pins $slice/ref_req_* -filter "direction == output"]
      puts "stage $check 0-1 $slice request [worst $check stage -through $request_ports]"
      for {set bank 0} {$bank < 8} {incr bank} {
        set addresses [get_cells -quiet "u_refwin.g_bank\\\[$bank\\\].u_bank.address_*"]
        set reads [get_cells -quiet "u_refwin.g_bank\\\[$bank\\\].u_bank.out_data*"]
        puts "stage $check 1-2 $slice bank$bank arbitrate [worst $check stage -from $requests -to $addresses]"
        puts "stage $check 4-5 $slice bank$bank crossbar [worst $check stage -from $reads -to $crossbar]"
      }
      puts "stage $check 5-6 $slice return [worst $check stage -from $crossbar -to $returns]"
      puts "stage $check 6-7 $slice response [worst $check stage -through [get_pins $slice/ref_rsp_*]]"
    }
    for {set bank 0} {$bank < 8} {incr bank} {
      set addresses [get_cells -quiet "u_refwin.g_bank\\\[$bank\\\].u_bank.address_*"]
      set ram [get_cells "u_refwin.g_bank\\\[$bank\\\].u_bank.u_ram*"]
      set reads [get_cells -quiet "u_refwin.g_bank\\\[$bank\\\].u_bank.out_data*"]
      puts "stage $check 2-3 bank$bank address [worst $check stage -from $addresses -to $ram]"
      puts "stage $check 3-4 bank$bank read [worst $check stage -from $ram -to $reads]"
    }
  }
}

# worst path of each class, of the slice ports and of the stages, at each check
puts "== paths"
foreach key [lsort [array names reports]] {
  puts "-- path $key"
  puts [lindex $reports($key) 1]
}
puts "flat timing: done"
