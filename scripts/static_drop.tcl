# Static drop of the routed top with each slice's current spread along its supply pins, as it enters
# a slice through the whole length of its M6 straps. Each rail is fed at the bump points of
# DROP_SOURCES. Each instance draws the power of DROP_POWER (a power table: instance first, watts
# last), each bank DROP_BANK_W more for its array, and each slice DROP_SLICE_W. The sheet and cut
# resistances are the kit's extraction figures (the platform's setRC.tcl, kOhm per um at each
# layer's minimum width), M8 and M9 taken as M7. The run fails when a rail drops more than
# DROP_LIMIT_PCT of its supply.
#
# With DROP_GRID set, the grid is first removed and built again by that script, before any signal
# wire, and the bump points come from scripts/bump_sources.py on the new straps: a trial of a grid on
# the placed cells of the routed top. The via landing shapes on M6 and M7 that are wider than the
# deck's 640 nm, or as wide as an even multiple of 32 nm, are counted.
foreach name {LAYOUT_DB DROP_POWER DROP_SLICE_W DROP_BANK_W DROP_LIMIT_PCT DROP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "static drop: $name is not set"
  }
}
if {![file exists $::env(DROP_POWER)]} {
  error "static drop: no power table $::env(DROP_POWER)"
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(DROP_OUT)

if {[info exists ::env(DROP_GRID)] && $::env(DROP_GRID) ne ""} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(DROP_GRID)
  pdngen -failed_via_report $::env(DROP_OUT)/failed_vias.rpt

  # via landing shapes
  set wide {M6 0 M7 0}
  set even {M6 0 M7 0}
  set shapes {M6 0 M7 0}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        foreach shape [$via getBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer ni {M6 M7}} {
            continue
          }
          dict incr shapes $layer
          set across [expr {$layer eq "M6" ? [$shape getDY] : [$shape getDX]}]
          if {$across > round(0.64 * $dbu)} {
            dict incr wide $layer
          } elseif {$across % round(0.064 * $dbu) == 0} {
            dict incr even $layer
          }
        }
      }
    }
  }
  dict for {layer count} $wide {
    puts "static drop: [dict get $shapes $layer] via landing shapes on $layer, $count wider than 640 nm,\
      [dict get $even $layer] as wide as an even multiple of 32 nm"
  }
  write_def $::env(DROP_OUT)/grid.def
  set core [$block getCoreArea]
  set area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
  set sources_text [exec python3 [file dirname [info script]]/bump_sources.py {*}$area $::env(DROP_OUT)/grid.def]
} else {
  set file [open $::env(DROP_SOURCES)]
  set sources_text [read $file]
  close $file
}

# feed points
set sources {}
set net_name ""
foreach line [split $sources_text \n] {
  if {[regexp {^sources\.(\w+)} $line -> net_name]} {
    dict set sources $net_name {}
  } elseif {[regexp {^\s*\["M9", ([0-9.]+), ([0-9.]+)\],$} $line -> x y]} {
    dict lappend sources $net_name [list $x $y]
  } elseif {[regexp {^\s*[^#\[\]]} $line] && ![regexp {^\[power\]$} $line]} {
    error "static drop: unread line in the sources: $line"
  }
}
foreach name {VDD VSS} {
  if {![dict exists $sources $name] || [llength [dict get $sources $name]] == 0} {
    error "static drop: no feed point of $name"
  }
}

# resistances, kOhm per um at minimum width to Ohm per square, kOhm to Ohm per cut
set per_um {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02 M6 1.18619E-02
  M7 1.25311E-02 M8 1.25311E-02 M9 1.25311E-02}
set min_width {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 M8 0.032 M9 0.032}
set per_cut {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03}
dict for {layer value} $per_um {
  [$tech findLayer $layer] setResistance [expr {$value * 1000 * [dict get $min_width $layer]}]
}
dict for {layer value} $per_cut {
  [$tech findLayer $layer] setResistance [expr {$value * 1000}]
}

# instance power
set watts {}
set table [open $::env(DROP_POWER)]
gets $table
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {![string is double -strict [lindex $fields end]]} {
    error "static drop: unread line in the power table: $line"
  }
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $table
set slices 0
set banks 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "crd_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(DROP_SLICE_W)
    incr slices
  } elseif {$master eq "fakeram7_256x256"} {
    if {![dict exists $watts $name]} {
      error "static drop: no power of $name"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $watts $name] + $::env(DROP_BANK_W)}]
    incr banks
  } elseif {[dict exists $watts $name] && [dict get $watts $name] > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
  }
}
if {$slices != 4 || $banks != 8} {
  error "static drop: $slices slices and $banks banks found, not 4 and 8"
}

# each rail fed at its bump points alone, 1.6 um square sources on M9
set supply 0.7
set worst {}
foreach name {VDD VSS} {
  set volts [expr {[[$block findNet $name] getSigType] eq "POWER" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $name -voltage $volts
  set file [open $::env(DROP_OUT)/$name.vsrc w]
  foreach point [dict get $sources $name] {
    puts $file "[lindex $point 0], [lindex $point 1], 1.6, $volts"
  }
  close $file
  set voltages $::env(DROP_OUT)/$name.voltage.csv
  file delete $voltages
  analyze_power_grid -net $name -vsrc $::env(DROP_OUT)/$name.vsrc -voltage_file $voltages \
    -enable_em -em_outfile $::env(DROP_OUT)/$name.current.csv

  # worst pin
  set file [open $voltages]
  gets $file
  set drop -1
  set place ""
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set pin_drop [expr {abs($volts - [lindex $fields end])}]
    if {$pin_drop > $drop} {
      set drop $pin_drop
      set place [lrange $fields 0 4]
    }
  }
  close $file
  if {$drop < 0} {
    error "static drop: no pin voltage of $name"
  }
  dict set worst $name [list [expr {100.0 * $drop / $supply}] [expr {1000.0 * $drop}] $place]
}

set failed 0
dict for {name figures} $worst {
  lassign $figures percent millivolts place
  set verdict [expr {$percent <= $::env(DROP_LIMIT_PCT) ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "static drop: %s %.2f%% (%.1f mV) at %s, limit %s%%: %s" $name $percent $millivolts \
    [join $place " "] $::env(DROP_LIMIT_PCT) $verdict]
}
if {$failed} {
  error "static drop: over the limit"
}
puts "static drop: PASS"
