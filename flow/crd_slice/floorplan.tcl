set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]

# macros by master, in name order: tables sort by lane and then by part
set tables [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram7_64x256"] {get_full_name $cell}]]
set fifos [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64"] {get_full_name $cell}]]
set lanes [llength $fifos]
if {[llength $tables] != 3 * $lanes} {
  error "expected three tables for each of $lanes lane FIFOs, found [llength $tables]"
}

set table_master [[ord::get_db] findMaster fakeram7_64x256]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]
set fifo_master [[ord::get_db] findMaster fakeregfile_128x64]
set fifo_width [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]

# macro origins sit on the site grid across and on a 2.16 um grid upward, which is both
# a row boundary and an M4 track for the macro pins
set site 0.054
set step 2.16
proc snap {value origin grid} {
  expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

# six table columns: pairs face each other across a channel, back-to-back pairs stand one step apart
set channel [expr {($x1 - $x0 - 6 * $table_width - 2 * $step) / 3.0}]
set column_x {}
set x $x0
for {set column 0} {$column < 6} {incr column} {
  lappend column_x [snap $x $x0 $site]
  set x [expr {$x + $table_width + ($column % 2 == 0 ? $channel : $step)}]
}
set pitch [expr {ceil(($table_height + $step) / $step - 1e-6) * $step}]

# table slots of three: two west columns of three, and two north rows of two groups of three
set top_row [snap [expr {$y1 - $table_height}] 0 $step]
set north_rows [list [expr {$top_row - $pitch}] $top_row]
set slots {}
foreach column {0 1} {
  set slot {}
  foreach level {0 1 2} {
    lappend slot [list [lindex $column_x $column] [expr {$y0 + $level * $pitch}] [expr {$column % 2 ? "R0" : "MY"}]]
  }
  lappend slots $slot
}
foreach y $north_rows {
  foreach group {{0 1 2} {3 4 5}} {
    set slot {}
    foreach column $group {
      lappend slot [list [lindex $column_x $column] $y [expr {$column % 2 ? "R0" : "MY"}]]
    }
    lappend slots $slot
  }
}

# the pins take the lower half of the east edge
set port_x $x1
set port_y [expr {($y0 + $y1) / 4.0}]

proc distance {ax ay bx by} {
  expr {hypot($ax - $bx, $ay - $by)}
}

# lane 0 (quality scores, the busiest) takes the slot nearest the block ports, and so on
set ranked {}
foreach slot $slots {
  set cx 0.0
  set cy 0.0
  foreach place $slot {
    set cx [expr {$cx + [lindex $place 0] + $table_width / 2.0}]
    set cy [expr {$cy + [lindex $place 1] + $table_height / 2.0}]
  }
  lappend ranked [list [distance [expr {$cx / 3}] [expr {$cy / 3}] $port_x $port_y] $slot [expr {$cx / 3}] [expr {$cy / 3}]]
}
set ranked [lsort -real -index 0 $ranked]
if {$lanes > [llength $ranked]} {
  error "$lanes lanes need more table slots than the [llength $ranked] of this floorplan"
}

set lane_centres {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [lindex $ranked $lane] -> slot cx cy
  foreach place $slot name [lrange $tables [expr {3 * $lane}] [expr {3 * $lane + 2}]] {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  lappend lane_centres [list $cx $cy]
}

# FIFO sites: one row under the north tables, pins east toward the block input
set fifo_y [snap [expr {[lindex $north_rows 0] - $step - $fifo_height}] 0 $step]
set fifo_first [expr {[lindex $column_x 1] + $table_width + $channel}]
set fifo_last [expr {$x1 - $fifo_width - $channel}]
set fifo_sites {}
for {set site_index 0} {$site_index < 6} {incr site_index} {
  lappend fifo_sites [snap [expr {$fifo_first + $site_index * ($fifo_last - $fifo_first) / 5.0}] $x0 $site]
}

# FIFOs take the sites in the order of their lanes across the die, so that no two lanes' wires cross
set by_x [lsort -real -index 1 [lmap lane [lsearch -all $lane_centres *] {list $lane [lindex $lane_centres $lane 0]}]]
foreach entry $by_x fx [lrange $fifo_sites 0 [expr {$lanes - 1}]] {
  place_macro -macro_name [lindex $fifos [lindex $entry 0]] -location [list $fx $fifo_y] -orientation MY
}

# halos: the rows are cut 2 um round every macro, and a pin edge keeps a wider strip free of cells in
# global placement; the strip is soft, since row ends and taps stand in it
set keepout $::env(FLOW_PIN_EDGE_KEEPOUT)
set halo $::env(MACRO_ROWS_HALO_X)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set reach [expr {round(($halo + $keepout) * $dbu)}]
  if {[$inst getOrient] in {MY R180}} {
    set strip [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    set strip [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $strip setSoft
}
