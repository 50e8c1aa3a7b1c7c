# slew at every pin of the clock tree on a routed level, one corner and one mode a session
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set sdc $::env(CLOCK_SLEW_SDC)
read_db $::env(RESULTS_DIR)/6_final.odb

# the sign-off reading of the constraints: the tree is built and the test controls are held
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
puts "session $::env(DESIGN_NAME) $corner $::env(CLOCK_SLEW_MODE) $sdc"

# the clock path limit as the timer holds it, read back from its own SDC
set written $::env(LOG_DIR)/clock_slew_$::env(DESIGN_NAME)_${corner}_$::env(CLOCK_SLEW_MODE).sdc
write_sdc $written
set limits {}
set file [open $written]
foreach line [split [read $file] \n] {
  if {[regexp {^set_max_transition\s+-clock_path\s+([0-9.eE+-]+)\s} $line -> value] ||
      [regexp {^set_max_transition\s+([0-9.eE+-]+)\s+-clock_path\s} $line -> value]} {
    lappend limits $value
  }
}
close $file
puts "limit [expr {[llength $limits] ? [format %.1f [tcl::mathfunc::min {*}$limits]] : "none"}]"

# pins of every clock net: the port, buffer and inverter pins, clock gates, latches, registers and macros
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      dict set blocks [$master getName] 1
    }
  }
}
proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_property $pin instance] ref_name]
  if {[dict exists $::blocks $cell]} {
    return macro
  }
  switch -regexp -- $cell {
    {^ICG} {return gate}
    {^(DLL|DHL)} {return latch}
    {^(DFF|SDF|ASYNC_DFF)} {return register}
    {^(BUF|HB|INV|CKINV)} {return buffer}
  }
  return other
}

set seen {}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net] {
    dict set seen [get_full_name $pin] $pin
  }
  foreach port [get_ports -quiet -of_objects $net] {
    dict set seen [get_full_name $port] $port
  }
}
set rows {}
dict for {name pin} $seen {
  set net [get_nets -quiet -of_objects $pin]
  lappend rows [list $name [pin_class $pin] [get_property $pin direction] [expr {[get_property $pin slew_max]}] \
    [expr {[llength $net] ? [get_full_name $net] : $name}]]
}
puts "pins [llength $rows]"

# one line a pin, worst first, for the summary
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row name class direction slew net
  puts [format "pin %-8s %-6s %7.2f %s %s" $class $direction $slew $name $net]
}
puts "clock slew session: done"
