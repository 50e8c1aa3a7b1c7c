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
set pitch [expr {ceil(($table_height + $step) / $step - 1e-6) * $step}]

# every table is mirrored so that its pins face east, toward the lane logic and the ports
set north_y [snap [expr {$y1 - $table_height}] 0 $step]
set stacks [expr {int(($north_y - $y0 + $step) / (3 * $pitch))}]
set channel [expr {($x1 - $x0 - 3 * $table_width) / 3.0}]
set slots {}

# west edge: stacks of three tables, one above the other
for {set stack 0} {$stack < $stacks} {incr stack} {
  set slot {}
  foreach level {0 1 2} {
    lappend slot [list $x0 [expr {$y0 + (3 * $stack + $level) * $pitch}]]
  }
  lappend slots $slot
}

# north edge: three tables side by side, each pin edge facing an equal channel that opens south
set slot {}
for {set column 0} {$column < 3} {incr column} {
  lappend slot [list [snap [expr {$x0 + $column * ($table_width + $channel)}] $x0 $site] $north_y]
}
lappend slots $slot

# the block input pins sit above the reference pins at the foot of the east edge
set port_x $x1
set port_y [expr {$y0 + ($y1 - $y0) / 8.0}]

# lane 0 (quality scores, the busiest) takes the slot nearest the block ports, and so on
set ranked {}
foreach slot $slots {
  set cx 0.0
  set cy 0.0
  foreach place $slot {
    set cx [expr {$cx + [lindex $place 0] + $table_width / 2.0}]
    set cy [expr {$cy + [lindex $place 1] + $table_height / 2.0}]
  }
  set cx [expr {$cx / 3}]
  set cy [expr {$cy / 3}]
  lappend ranked [list [expr {hypot($cx - $port_x, $cy - $port_y)}] $slot $cx $cy]
}
set ranked [lsort -real -index 0 $ranked]
if {$lanes > [llength $ranked]} {
  error "$lanes lanes need more table slots than the [llength $ranked] of this floorplan"
}

# the FIFO's pins are 24 nm squares on its edge, 24 nm from the ends of its own M4 rails: with the
# edge 2 or 8 nm past an M5 track the router left some 300 spacing markers at the pins, with 20 nm none
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_offset [expr {double([lindex [$m5_grid getGridX] 0]) / $dbu}]
set m5_pitch [expr {double([lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]) / $dbu}]

# each FIFO halfway between the centre of its lane's tables and the block input, pins east
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [lindex $ranked $lane] -> slot cx cy
  foreach place $slot name [lrange $tables [expr {3 * $lane}] [expr {3 * $lane + 2}]] {
    place_macro -macro_name $name -location $place -orientation MY
  }
  set fx [snap [expr {($cx + $port_x) / 2.0 - $fifo_width / 2.0}] $x0 $site]
  for {set steps 0} {abs(fmod($fx + $fifo_width - $m5_offset, $m5_pitch) - 0.020) > 0.003} {incr steps} {
    if {$steps == 8} {
      error "no site near [format %.3f $fx] um puts the FIFO's pin edge 20 nm past an M5 track"
    }
    set fx [expr {$fx + $site}]
  }
  set fy [snap [expr {($cy + $port_y) / 2.0 - $fifo_height / 2.0}] 0 $step]
  place_macro -macro_name [lindex $fifos $lane] -location [list $fx $fy] -orientation MY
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
