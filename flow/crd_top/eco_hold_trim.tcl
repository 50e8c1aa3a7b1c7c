source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed_final.odb 6_routed_final.sdc
set block [ord::get_db_block]

# routed parasitics at each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_routed_final.spef
}
set_propagated_clock [all_clocks]

# hold cells change only where hold at the fast corner keeps this slack, in ps, and a removal keeps
# the guard on top, since its merged wire is estimated. Input paths are trimmed to 10 ps of setup,
# because sign-off's extraction read untouched ingress paths up to 4 ps worse than the router's.
set hold_floor 10.0
set hold_guard 2.0
set setup_target 10.0

proc report_corners {label} {
  set setup_slow [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
  set setup_fast [get_property [lindex [find_timing_paths -path_delay max -corner fast -sort_by_slack] 0] slack]
  set hold_slow [get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack]
  set hold_fast [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
  set misses [llength [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max -0.001]]
  puts [format "eco %s: setup slow %.1f fast %.1f, %d ends miss at slow, hold slow %.1f fast %.1f (ps)" \
    $label $setup_slow $setup_fast $misses $hold_slow $hold_fast]
}

# setup paths from an input port that end within the target
proc failing_paths {target} {
  set block [ord::get_db_block]
  set paths {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max [expr {$target - 0.001}]] {
    set start [get_full_name [get_property $path startpoint]]
    if {[string first / $start] < 0 && [$block findBTerm $start] ne "NULL"} {
      lappend paths $path
    }
  }
  return $paths
}

# worst first, since an endpoint can also end a path of another group (the reset's max delay)
proc setup_to {endpoint} {
  get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint -sort_by_slack] 0] slack
}

# hold cells on a path, with their delay on it
proc hold_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [sta::pin_direction $pin] eq "output"} {
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match hold* $name] && [regexp {^(BUF|HB)} $master]} {
        lappend cells $name [expr {[get_property $point arrival] - [get_property $previous arrival]}]
      }
    }
    set previous $point
  }
  return $cells
}

# worst hold at the fast corner through a cell, and the cell's delay on that path
proc hold_through {name} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins $name/Y]] 0]
  if {$path eq ""} {
    return {1e9 0}
  }
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} {
      set input [get_property $point arrival]
    } elseif {$pin eq "$name/Y"} {
      set output [get_property $point arrival]
    }
  }
  return [list [get_property $path slack] [expr {$output - $input}]]
}

# the other cells on a path, which may take a faster flavour where no hold cell can change
proc logic_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [sta::pin_direction $pin] eq "output"} {
      set name [get_full_name $cell]
      if {![string match hold* $name]} {
        lappend cells $name
      }
    }
  }
  return $cells
}

proc faster_flavour {master} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *$from $master]} {
      set faster [regsub "${from}\$" $master $to]
      if {[get_lib_cells -quiet */$faster] ne ""} {
        return $faster
      }
    }
  }
  return ""
}

report_corners before

set failing [failing_paths $setup_target]
set missed [llength [failing_paths 0]]
puts "eco: $missed input paths miss setup at the slow corner, [llength $failing] end within $setup_target ps"
if {[llength $failing]} {
  set first_endpoint [get_full_name [get_property [lindex $failing 0] endpoint]]
  report_checks -path_delay max -corner slow -to $first_endpoint -digits 1
}

global_route -start_incremental

# per endpoint, worst first: of the hold cells' faster flavours and removals that keep hold, take the
# smallest step that reaches the target, else the largest
set removed {}
set swapped {}
set touched {}
foreach path $failing {
  set endpoint [get_full_name [get_property $path endpoint]]
  while 1 {
    set slack [setup_to $endpoint]
    if {$slack >= $setup_target} {
      break
    }
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint -sort_by_slack] 0]

    set options {}
    foreach {name delay} [hold_cells $path] {
      lassign [hold_through $name] hold hold_delay
      if {$hold - $hold_delay >= $hold_floor + $hold_guard} {
        lappend options [list remove $name $delay [expr {$hold - $hold_delay}]]
      }
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set faster [faster_flavour $master]
      if {$faster ne ""} {
        replace_cell $cell [lindex [get_lib_cells */$faster] 0]
        set gain [expr {[setup_to $endpoint] - $slack}]
        set hold_after [lindex [hold_through $name] 0]
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        if {$hold_after >= $hold_floor && $gain > 0} {
          lappend options [list swap $name $gain $hold_after $faster]
        }
      }
    }
    if {[llength $options] == 0} {
      foreach name [logic_cells $path] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set faster [faster_flavour $master]
        if {$faster eq ""} {
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$faster] 0]
        set gain [expr {[setup_to $endpoint] - $slack}]
        set hold_after [get_property [lindex [find_timing_paths -path_delay min -corner fast \
          -through [get_pins -of_objects $cell -filter "direction == output"]] 0] slack]
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        if {$hold_after >= $hold_floor && $gain > 0} {
          lappend options [list swap $name $gain $hold_after $faster]
        }
      }
    }
    if {[llength $options] == 0} {
      puts [format "eco: %s left at %.1f ps, no cell on the path can change" $endpoint $slack]
      break
    }
    set deficit [expr {$setup_target - $slack}]
    set enough {}
    foreach option $options {
      if {[lindex $option 2] >= $deficit} {
        lappend enough $option
      }
    }
    if {[llength $enough]} {
      set choice [lindex [lsort -real -index 2 $enough] 0]
    } else {
      set choice [lindex [lsort -real -decreasing -index 2 $options] 0]
    }
    lassign $choice action name gain hold_after faster

    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {$action eq "swap"} {
      replace_cell $cell [lindex [get_lib_cells */$faster] 0]
      lappend swapped [list $name $master $faster $endpoint]
      puts [format "eco: %s %s to %s on %s, setup %.1f ps better, hold %.1f ps" \
        $name $master $faster $endpoint $gain $hold_after]
      continue
    }

    set input [get_full_name [get_nets -of_objects [get_pins $name/A]]]
    set output [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
    set count [llength [$block getInsts]]
    # an empty list would strip every buffer, the clock tree too
    set names [get_cells $name]
    if {[llength $names] != 1} {
      error "eco: no single buffer named $name"
    }
    remove_buffers {*}$names
    if {[$block findInst $name] ne "NULL" || [llength [$block getInsts]] != $count - 1} {
      error "eco: remove_buffers did not remove exactly $name"
    }
    lappend removed [list $name $master $endpoint]
    lappend touched $input $output
    puts [format "eco: removed %s (%s) on %s, setup %.1f ps better, hold %.1f ps expected" \
      $name $master $endpoint $gain $hold_after]
  }
}

# hold at the fast corner: an input path that holds by less than the floor has a hold cell take a
# slower flavour, where its setup keeps the target, since sign-off's extraction read an ingress path
# that no edit had touched 7 ps worse than the router's (-2.5 ps against +4.9 ps)
proc slower_flavour {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *$from $master]} {
      set slower [regsub "${from}\$" $master $to]
      if {[get_lib_cells -quiet */$slower] ne ""} {
        return $slower
      }
    }
  }
  return ""
}

proc hold_to {endpoint} {
  get_property [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint -sort_by_slack] 0] slack
}

foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_floor - 0.001}]] {
  set start [get_full_name [get_property $path startpoint]]
  if {[string first / $start] >= 0 || [$block findBTerm $start] eq "NULL"} {
    continue
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  while 1 {
    set hold [hold_to $endpoint]
    if {$hold >= $hold_floor} {
      break
    }
    set path [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint -sort_by_slack] 0]
    set options {}
    foreach {name delay} [hold_cells $path] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set slower [slower_flavour $master]
      if {$slower eq ""} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$slower] 0]
      set gain [expr {[hold_to $endpoint] - $hold}]
      set setup_after [setup_to $endpoint]
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      if {$setup_after >= $setup_target && $gain > 0} {
        lappend options [list $name $gain $setup_after $slower]
      }
    }
    if {[llength $options] == 0} {
      puts [format "eco: %s left at %.1f ps of hold, no hold cell can slow down" $endpoint $hold]
      break
    }
    lassign [lindex [lsort -real -decreasing -index 1 $options] 0] name gain setup_after slower
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    replace_cell $cell [lindex [get_lib_cells */$slower] 0]
    lappend swapped [list $name $master $slower $endpoint]
    puts [format "eco: %s %s to %s on %s, hold %.1f ps better, setup %.1f ps" \
      $name $master $slower $endpoint $gain $setup_after]
  }
}

report_corners "edited, before routing"
if {[llength $removed] == 0 && [llength $swapped] == 0} {
  puts "eco: no hold cell could change, layout left unchanged"
  puts "eco: done"
  exit
}

# refill the gaps and reroute the touched nets; a faster flavour keeps its footprint and pins
if {[llength $touched]} {
  filler_placement $::env(FILL_CELLS)
  set rewired 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rewired
  }
  puts "eco: $rewired nets to reroute"
}
# a swapped flavour's pin shapes can differ, so detailed routing runs after swaps alone too
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect

# timing on the new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
report_corners after
foreach endpoint [lsort -unique [concat [lmap item $removed {lindex $item 2}] [lmap item $swapped {lindex $item 3}]]] {
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0] slack]
  puts [format "eco endpoint %s: setup slow %.1f, hold fast %.1f (ps)" $endpoint $setup $hold]
}

if {[info exists first_endpoint]} {
  report_checks -path_delay max -corner slow -to $first_endpoint -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 20 -slack_max 0 -format end -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
puts "eco: removed [llength $removed], swapped [llength $swapped]"
foreach item $removed {
  puts "eco removed: $item"
}
foreach item $swapped {
  puts "eco swapped: $item"
}
puts "eco: done"
