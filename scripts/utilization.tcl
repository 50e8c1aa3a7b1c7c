# utilization of a layout, with standard cells, taps and macros over the core area
if {![info exists ::env(LAYOUT_DB)] || ![file exists $::env(LAYOUT_DB)]} {
  puts "utilization: FAIL no database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : {given}}]"
  exit 1
}
read_db $::env(LAYOUT_DB)
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 63.0}]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 1.0}]

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "utilization: FAIL no block in $::env(LAYOUT_DB)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# instances by kind, where fill and decap cells do not count
foreach kind {cells taps macros fill decaps} {
  set count($kind) 0
  set area($kind) 0.0
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    set kind fill
  } elseif {[string match DECAP* $name]} {
    set kind decaps
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind taps
  } else {
    set kind cells
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts [format "layout      %s" $::env(LAYOUT_DB)]
puts [format "die         %.3f x %.3f um" [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
puts [format "core        %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
foreach kind {cells taps macros fill decaps} {
  set note [expr {$kind in {fill decaps} ? "left out" : "counted"}]
  puts [format "%-11s %7d  %10.1f um2  %s" $kind $count($kind) $area($kind) $note]
}
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {$core_area > 0 ? 100.0 * $used / $core_area : 0.0}]
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
puts [format "utilization %.2f%% (limits %.1f%% to %.1f%%)" $utilization $low $high]

set failures {}
if {$count(cells) == 0 || $count(macros) == 0 || $core_area <= 0} {
  lappend failures "empty layout"
}
if {$unplaced} {
  lappend failures "$unplaced instances unplaced"
}
if {$utilization < $low || $utilization > $high} {
  lappend failures [format "%.2f%% outside %.1f%% to %.1f%%" $utilization $low $high]
}
if {[llength $failures]} {
  puts "utilization: FAIL [join $failures {, }]"
  exit 1
}
puts "utilization: PASS"
