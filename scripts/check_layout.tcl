# the flow's environment comes from its run target; the last line is the verdict
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
load_design $stage.odb $stage.sdc

set design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  upvar failures failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  upvar dbu dbu
  expr {double($value) / $dbu}
}

# targets of each level
set targets {
  crd_slice {top_layer M6 pin_layers {M4} supply_layers {M6} utilization {0.55 0.72} chains 16}
  crd_top {top_layer M7 pin_layers {M4 M5 M6 M7} supply_layers {M8 M9} utilization {0.75 0.90} chains 16}
}
set target [dict get $targets $design]
set halo 2.0
set channel_min 10.0

# flow settings
verdict settings:top_layer [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer]}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
verdict settings:bottom_layer [expr {$::env(MIN_ROUTING_LAYER) eq "M2"}] "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER)"
verdict settings:halo [expr {$::env(MACRO_ROWS_HALO_X) >= $halo && $::env(MACRO_ROWS_HALO_Y) >= $halo}] \
  "MACRO_ROWS_HALO $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
verdict settings:chains [expr {$::env(SCAN_CHAINS) == [dict get $target chains]}] "SCAN_CHAINS $::env(SCAN_CHAINS)"
verdict settings:cts_repair [expr {$::env(SKIP_CTS_REPAIR_TIMING) == 1 && [info exists ::env(POST_CTS_TCL)]}] \
  "SKIP_CTS_REPAIR_TIMING $::env(SKIP_CTS_REPAIR_TIMING)"
verdict settings:corners [expr {$::env(CORNERS) eq "slow fast"}] "CORNERS $::env(CORNERS)"

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}
lassign [dict get $target utilization] low high
set utilization [expr {$used / $core_area}]
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (target %.0f%% to %.0f%%)" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# the edge of a macro that carries its pins: the master's west edge, turned with the instance
proc pin_side {inst} {
  set orientation [$inst getOrient]
  if {[[$inst getMaster] getName] eq "crd_slice"} {
    return [expr {$orientation in {R0 MX} ? "east" : "west"}]
  }
  return [expr {$orientation in {MY R180} ? "east" : "west"}]
}

# macro keep-outs: no cell in a macro's halo; a pin edge faces a channel free of other macros
set crowded 0
set blocked_edges 0
foreach inst $macros {
  set box [$inst getBBox]
  set reach [expr {round($halo * $dbu) - 1}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $reach && [$cell_box xMin] < [$box xMax] + $reach &&
        [$cell_box yMax] > [$box yMin] - $reach && [$cell_box yMin] < [$box yMax] + $reach} {
      incr crowded
    }
  }
  set side [pin_side $inst]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set gap [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$gap >= 0 && [um $gap] < $channel_min} {
      incr blocked_edges
      puts "     [$inst getName]: pin edge [format %.2f [um $gap]] um from [$other getName]"
    }
  }
}
verdict macros:halo [expr {$crowded == 0}] "$crowded cells inside a ${halo} um halo"
verdict macros:pin_channels [expr {$blocked_edges == 0}] "$blocked_edges pin edges closer than ${channel_min} um to a macro"

# macro orientation
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
set wrong {}
if {$design eq "crd_slice"} {
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
} else {
  set expected {0 {R0 north west} 1 {MY north east} 2 {MX south west} 3 {R180 south east}}
  set slices [lsort -dictionary [lmap inst $macros {if {[[$inst getMaster] getName] eq "crd_slice"} {$inst getName} else continue}]]
  foreach name $slices index {0 1 2 3} {
    set inst [$block findInst $name]
    lassign [dict get $expected $index] orientation vertical horizontal
    set box [$inst getBBox]
    set at_y [expr {[$box yMin] + [$box yMax] > 2 * $die_y ? "north" : "south"}]
    set at_x [expr {[$box xMin] + [$box xMax] > 2 * $die_x ? "east" : "west"}]
    if {[$inst getOrient] ne $orientation || $at_y ne $vertical || $at_x ne $horizontal} {
      lappend wrong "$name [$inst getOrient] $at_y $at_x"
    }
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
      continue
    }
    set box [$inst getBBox]
    set toward [expr {[$box xMin] + [$box xMax] < 2 * $die_x ? "east" : "west"}]
    if {[pin_side $inst] ne $toward} {
      lappend wrong "[$inst getName] [$inst getOrient] pins not toward the crossbar"
    }
  }
}
verdict macros:orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros"}]

# pin sides and layers
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  dict set layers [[$box getTechLayer] getName] 1
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$x >= [$die xMax] - $dbu ? "east" : $x <= [$die xMin] + $dbu ? "west" : $y <= [$die yMin] + $dbu ? "south" : "north"}]
  if {$design eq "crd_slice"} {
    if {$edge ne "east" || $y > $die_y} {
      lappend misplaced "$name $edge [format %.1f [um $y]]"
    }
    if {[string match ref_* $name]} {
      lappend reference_y $y
    } else {
      lappend other_y $y
    }
  } else {
    set want [expr {[string match ing_* $name] ? "west" : [string match egr_* $name] ? "east" : "south"}]
    if {$edge ne $want} {
      lappend misplaced "$name $edge"
    } elseif {$want eq "south" && ($x < $die_x - round(84 * $dbu) || $x > $die_x + round(84 * $dbu))} {
      lappend misplaced "$name outside the centre column"
    } elseif {$want ne "south" && abs($y - $die_y) > round(6 * $dbu)} {
      lappend misplaced "$name outside the channel"
    }
  }
}
if {$design eq "crd_slice" && [info exists reference_y] && [info exists other_y]} {
  if {[tcl::mathfunc::max {*}$reference_y] > [tcl::mathfunc::min {*}$other_y]} {
    lappend misplaced "the reference port is not nearest the centre"
  }
}
verdict pins:sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : "all on their edges"}]
set stray [lmap layer [dict keys $layers] {if {$layer in [dict get $target pin_layers]} continue else {set layer}}]
verdict pins:layers [expr {[llength $stray] == 0}] "signal pins on [lsort [dict keys $layers]]"
set supply_layers [expr {[info exists supply] ? [lsort [dict keys $supply]] : {}}]
if {$design eq "crd_slice"} {
  verdict grid:pins [expr {$supply_layers eq [dict get $target supply_layers]}] "supply pins on $supply_layers"
}

# routing layers: no signal wire above the top layer
set top_level [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # decoder opcodes: 12 ends the wire
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != 12} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high
      break
    }
  }
}
verdict routing:top_layer [expr {$high == 0}] "$high signal nets above [dict get $target top_layer]"

# scan: every flip-flop is a scan flip-flop on one of the chains, which run from scan_in[k] to scan_out[k]
set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
verdict scan:swap [expr {$plain == 0}] "$plain flip-flops without scan"
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*"]

# repair puts buffers and inverter pairs on the enable and on chain links: these walks pass through
# them and count the inversions, which must come out even; a link that shares the buffer tree of a
# busy register's output can sit nine buffers deep after setup repair
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  regexp {^(CK)?INV} [[$inst getMaster] getName]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 ? "" : [$bterm getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    incr inversions [is_inverter $driver]
    set net [[lindex [lmap iterm [$driver getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0] getNet]
  }
  return ""
}
# the next link of a chain from a net: a scan input, a slice's scan input, or the chain's output port
proc next_link {net chain depth inversions} {
  if {$inversions % 2 == 0} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || $pin eq "scan_in\[$chain\]"} {
        return [list $pin [$iterm getInst]]
      }
      if {$pin eq "D" && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
        return [list latch [$iterm getInst]]
      }
    }
  }
  if {$depth < 32} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set found [next_link [output_net $inst] $chain [expr {$depth + 1}] [expr {$inversions + [is_inverter $inst]}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

set loose 0
foreach cell $scan_flops {
  set inst [$block findInst [get_full_name $cell]]
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr loose
  }
}
verdict scan:enable [expr {$loose == 0}] "$loose scan flip-flops off scan_en"

# each scan input reaches scan inputs alone, through buffers and inverters: the top's false path on the
# hop into a slice rests on this, since a scan input is then captured only with scan_en at 1
set stray_loads {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set queue [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[is_buffer $inst]} {
        lappend queue [output_net $inst]
      } elseif {[[$iterm getMTerm] getName] ne "SI" && [[$iterm getMTerm] getName] ne "D"} {
        lappend stray_loads "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[[$iterm getMTerm] getName] eq "D" && ![string match DLL* [[$inst getMaster] getName]]} {
        lappend stray_loads "[$inst getName]/D"
      }
    }
  }
}
verdict scan:inputs [expr {[llength $stray_loads] == 0}] \
  [expr {[llength $stray_loads] ? "loads other than scan inputs: [join [lrange $stray_loads 0 4] {, }]" : "every scan_in reaches scan inputs alone"}]

set seen {}
set lengths {}
set broken {}
set bare_hops 0
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  set last ""
  set latched 0
  set in_block 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    lassign [next_link $net $chain 0 0] kind inst
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind eq "SI"} {
      dict incr seen [$inst getName]
      incr length
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
      set latched 0
      set in_block 0
    } elseif {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
      set latched 1
    } elseif {$kind ne ""} {
      incr bare_hops [expr {!$latched}]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      set latched 0
      set in_block 1
    } else {
      break
    }
  }
  if {!$ended} {
    lappend broken $chain
  } elseif {[string match *first_stage* $last]} {
    lappend broken "$chain ends on $last"
  }
  lappend lengths $length
}
set twice [llength [dict filter $seen value {[2-9]*}]]
set missing [expr {[llength $scan_flops] - [dict size $seen]}]
verdict scan:chains [expr {[llength $broken] == 0 && $twice == 0 && $missing == 0}] \
  "broken: [expr {[llength $broken] ? $broken : {none}}], flip-flops off the chains $missing, on two $twice"
verdict scan:lockup [expr {$bare_hops == 0}] "$bare_hops hops between levels without a lockup latch"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict scan:balance [expr {$spread <= 2}] "own flip-flops per chain [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

puts "layout check: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
