set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set site 0.054
set m4 0.048

proc snap {value origin grid direction} {
  set steps [expr {($value - $origin) / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$origin + $steps * $grid}
}

# slices in name order: u_slice0 north-west, 1 north-east, 2 south-west, 3 south-east, pin edges to the centre
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == crd_slice"] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "expected four slices, found [llength $slices]"
}
set slice_master [[ord::get_db] findMaster crd_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# the slice's M4 pins stay on this level's tracks: an upright copy stands on the M4 pitch, a copy
# mirrored upside down half a pitch off it
set west $x0
set east [snap [expr {$x1 - $slice_width}] $x0 $site down]
set north [snap [expr {$y1 - $slice_height}] 0 $m4 down]
set south [expr {[snap [expr {$y0 + $slice_height - $m4 / 2}] 0 $m4 up] + $m4 / 2 - $slice_height}]
place_macro -macro_name [lindex $slices 0] -location [list $west $north] -orientation R0
place_macro -macro_name [lindex $slices 1] -location [list $east $north] -orientation MY
place_macro -macro_name [lindex $slices 2] -location [list $west $south] -orientation MX
place_macro -macro_name [lindex $slices 3] -location [list $east $south] -orientation R180

# banks: two columns of four in the centre column, pin edges facing the crossbar between them,
# two at each end so that the middle stays free for the crossbar, ingress and egress
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram7_256x256"] {get_full_name $cell}]]
set bank_master [[ord::get_db] findMaster fakeram7_256x256]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set gap $::env(FLOW_BANK_GAP)
set left [snap [expr {$west + $slice_width + $gap}] $x0 $site up]
set right [snap [expr {$east - $gap - $bank_width}] $x0 $site down]

# bank origins on a row boundary that is also an M4 track
set row 0.27
set first [expr {$y0 + 2 * $row}]
set pitch [snap [expr {$bank_height + 2.16}] 0 2.16 up]
set levels [list \
  [snap $y0 $first 2.16 up] \
  [expr {[snap $y0 $first 2.16 up] + $pitch}] \
  [expr {[snap [expr {$y1 - $bank_height}] $first 2.16 down] - $pitch}] \
  [snap [expr {$y1 - $bank_height}] $first 2.16 down]]
set index 0
foreach x [list $left $right] orientation {MY R0} {
  foreach y $levels {
    if {$index < [llength $banks]} {
      place_macro -macro_name [lindex $banks $index] -location [list $x $y] -orientation $orientation
    }
    incr index
  }
}

# halos: the rows are cut 2 um round every macro, and a pin edge keeps a soft strip free of cells
set keepout $::env(FLOW_PIN_EDGE_KEEPOUT)
set halo $::env(MACRO_ROWS_HALO_X)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set reach [expr {round(($halo + $keepout) * $dbu)}]
  set facing_east [expr {[[$inst getMaster] getName] eq "crd_slice" ? [$inst getOrient] in {R0 MX} : [$inst getOrient] in {MY R180}}]
  if {$facing_east} {
    set strip [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    set strip [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $strip setSoft
}

# the ingress credit outputs have 590 ps from their registers to the west pins, too little for the
# 250 um from the centre column: their registers, and the inverters after them, are held at the west
# end of the channel between the slices
set channel_low [[[$block findInst [lindex $slices 2]] getBBox] yMax]
set channel_high [[[$block findInst [lindex $slices 0]] getBBox] yMin]
set margin [expr {round(($halo + 0.5) * $dbu)}]
set credit_region [odb::dbRegion_create $block ingress_credit]
odb::dbBox_create $credit_region [$core xMin] [expr {$channel_low + $margin}] \
  [expr {[$core xMin] + round(30 * $dbu)}] [expr {$channel_high - $margin}]
set credit_group [odb::dbGroup_create $credit_region ingress_credit]
set held 0
foreach bterm [$block getBTerms] {
  if {![string match ing_credit_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !([[$driver getMaster] isSequential] || [regexp {^(INV|BUF)} [[$driver getMaster] getName]])} {
      break
    }
    $credit_group addInst $driver
    incr held
    if {[[$driver getMaster] isSequential]} {
      break
    }
    set net [[lindex [lmap iterm [$driver getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0] getNet]
  }
}
puts "floorplan: $held cells of the ingress credit outputs held at the west edge"
