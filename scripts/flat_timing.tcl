# flat timing of the routed top with each slice from its own routed netlist and parasitics, one corner
# and one mode a session
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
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

# the sign-off reading of the constraints: the tree is built and the test controls are held
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(FLAT_SDC)

# the constraints end the scan hops' false path at the slices' scan inputs, which are hierarchical pins
# here and end no path, so the same exception is given through them
if {$mode eq "func"} {
  set_false_path -setup -through [get_pins u_slice*/scan_in*]
}
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
set_propagated_clock [all_clocks]

# worst slack of the paths that a selection gives, over every path group, or none
proc worst {args} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $::delay -group_path_count 1 {*}$args] {
    lappend slacks [expr {[$path slack] * 1e12}]
  }
  if {[llength $slacks] == 0} {
    return none
  }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}

proc registers {pattern low count} {
  set cells {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend cells {*}[get_cells -quiet "${pattern}\\\[$bit\\\]*"]
  }
  return $cells
}

puts "== flat timing, $corner corner, $mode mode, $check"
report_checks -path_delay $delay -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay $delay -group_path_count 20 -format end -digits 1
puts "worst_slack [format %.1f [sta::worst_slack -$delay]]"
if {$delay eq "max"} {
  puts "total_negative_slack [format %.1f [sta::total_negative_slack -max]]"
}

puts "== path classes"
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set data_pins [all_registers -data_pins]
set clock_pins [all_registers -clock_pins]
puts "class input_to_register [worst -from $inputs -to $data_pins]"
puts "class register_to_register [worst -from $clock_pins -to $data_pins]"
puts "class register_to_output [worst -from $clock_pins -to $outputs]"
puts "class input_to_output [worst -from $inputs -to $outputs]"

puts "== slice ports by placement"
foreach slice $slices {
  foreach group {blk ref_req ref_rsp ref_low rec ctl evt scan} {
    set pins [get_pins -quiet $slice/${group}_*]
    if {[llength $pins]} {
      puts "port $slice $group [worst -through $pins]"
    }
  }
}

if {$mode eq "func"} {
  puts "== reference read stages"
  foreach slice $slices {
    set index [string index $slice end]
    set requests [concat [registers u_refwin.request_word [expr {24 * $index}] 24] \
      [registers u_refwin.queue_word [expr {96 * $index}] 96]]
    set crossbar [registers u_refwin.u_xbar.output_data [expr {256 * $index}] 256]
    set returns [registers u_refwin.u_xbar.rsp_data [expr {256 * $index}] 256]
    puts "stage 0-1 $slice request [worst -through [get_pins $slice/ref_req_*]]"
    for {set bank 0} {$bank < 8} {incr bank} {
      set addresses [get_cells -quiet "u_refwin.g_bank\\\[$bank\\\].u_bank.address_*"]
      set reads [get_cells -quiet "u_refwin.g_bank\\\[$bank\\\].u_bank.out_data*"]
      puts "stage 1-2 $slice bank$bank arbitrate [worst -from $requests -to $addresses]"
      puts "stage 4-5 $slice bank$bank crossbar [worst -from $reads -to $crossbar]"
    }
    puts "stage 5-6 $slice return [worst -from $crossbar -to $returns]"
    puts "stage 6-7 $slice response [worst -through [get_pins $slice/ref_rsp_*]]"
  }
  for {set bank 0} {$bank < 8} {incr bank} {
    set addresses [get_cells -quiet "u_refwin.g_bank\\\[$bank\\\].u_bank.address_*"]
    set ram [get_cells "u_refwin.g_bank\\\[$bank\\\].u_bank.u_ram*"]
    set reads [get_cells -quiet "u_refwin.g_bank\\\[$bank\\\].u_bank.out_data*"]
    puts "stage 2-3 bank$bank address [worst -from $addresses -to $ram]"
    puts "stage 3-4 bank$bank read [worst -from $ram -to $reads]"
  }
}
puts "flat timing: done"
