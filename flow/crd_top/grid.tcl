add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The bumps stand at a 50 um pitch for each rail, VDD and VSS 25 um apart in both directions. Each
# column of bumps sits on a bundle of three 2 um M9 straps of its rail (2 um is the widest M9 the deck
# allows) at a 4.2 um pitch, 10.4 um in all, under the bumps' 16 um pads; pdngen keeps only straps of
# that width more than 2 um apart. Between two bundles stand a single strap of each rail, so that each
# rail has a strap every 20 um or less: the slices' M6 pins are thin, and 43 um of pin beyond the
# last strap of a rail dropped 13 mV. Offsets count from the core's west edge to a strap's centre,
# and the first VSS bundle's middle strap stands 24.2 um from it.
set bundle_centre 24.2
set straps {
  VSS {-4.2 0 4.2 16 34}
  VDD {9 20.8 25 29.2 41}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_top {}
set north_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "crd_slice"} {
    continue
  }
  set box [$inst getBBox]
  lappend south_top [expr {double([$box yMax]) / $dbu}]
  lappend north_bottom [expr {double([$box yMin]) / $dbu}]
}
set channel_centre [expr {([tcl::mathfunc::min {*}$south_top] + [tcl::mathfunc::max {*}$north_bottom]) / 2.0}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m8_offset [expr {fmod($channel_centre - $core_bottom - 2.1, 8.4)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 5.4 um reach the cell rails and the banks' M4 pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# 2 um M8 straps of each rail in turn, 2.2 um apart, across the centre column and the channel, with
# one strap of each rail in the middle of the channel, whose free width between the slices' halos is
# under 8 um
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.2 -pitch 8.4 -offset $m8_offset

# M9 straps of the repeating pattern, as rail and centre
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set pattern {}
dict for {net places} $straps {
  foreach place $places {
    set x [expr {$core_left + fmod($bundle_centre + $place + 50.0, 50.0)}]
    for {} {$x < $core_right} {set x [expr {$x + 50.0}]} {
      lappend pattern [list $net $x]
    }
  }
}

# The IR analysis puts a slice's whole current into the middle of each of its M6 pin straps, and the
# middles of all four slices lie on two vertical lines. Five straps at a 4.2 um pitch stand centred on
# each line, the rails in turn, with the rail whose bump column lies farther from the line in the
# middle, and they replace every strap of the pattern that comes closer than 4.2 um to one of them.
set runs {}
set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crd_slice"} {
    set pin [[$inst findITerm VDD] getBBox]
    dict set lines [format %.3f [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]] {}
  }
}
foreach line [dict keys $lines] {
  foreach net {VSS VDD} first [list $bundle_centre [expr {$bundle_centre + 25.0}]] {
    set column [expr {$core_left + $first + 50.0 * round(($line - $core_left - $first) / 50.0)}]
    dict set distance $net [expr {abs($line - $column)}]
  }
  set centre_net [expr {[dict get $distance VDD] > [dict get $distance VSS] ? "VDD" : "VSS"}]
  set other_net [expr {$centre_net eq "VDD" ? "VSS" : "VDD"}]
  foreach step {-2 -1 0 1 2} {
    lappend runs [list [expr {$step % 2 ? $other_net : $centre_net}] [expr {$line + 4.2 * $step}]]
  }
}
set kept {}
foreach strap $pattern {
  set clear 1
  foreach run $runs {
    if {abs([lindex $strap 1] - [lindex $run 1]) < 4.19} {
      set clear 0
    }
  }
  if {$clear} {
    lappend kept $strap
  }
}
# the pattern's last VDD strap reaches past the core's east edge, as it did in the repeating stripe
foreach strap [concat $kept $runs] {
  lassign $strap net x
  set outside [expr {$x + 1.0 > $core_right ? "-allow_out_of_core" : ""}]
  add_pdn_stripe -grid core -layer M9 -nets $net -width 2.0 -pitch 50 -offset [expr {$x - $core_left}] \
    -number_of_straps 1 {*}$outside
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from M5 to M8 lands on M6 and M7. Its arrays are cut to four rows, so that the M6 landing
# shape stays under the deck's 640 nm maximum width, and V6 stands on the deck's spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
# default V8 arrays under the wide straps break the wire rules in the GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks: supply pins on M4, reached by the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}

# Slices: their supply pins are M6 straps in VSS and VDD pairs, joined to every M9 strap that crosses
# them by a stack whose arrays are cut to two columns, so that the M7 landing shape stays under
# 640 nm. M8 straps lie in the gaps between the pairs, VDD and VSS in turn, and join the M9 straps
# that have no bump. The gaps' place follows the slice's pins and its orientation.
set slice [[ord::get_db] findMaster crd_slice]
set slice_height [expr {double([$slice getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set pair_pitch 5.4
set pins {}
foreach net {VDD VSS} {
  set boxes {}
  foreach mpin [[$slice findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend boxes [list [$box yMin] [$box yMax]]
      }
    }
  }
  dict set pins $net [lindex [lsort -integer -index 0 $boxes] 0]
}
set pair_bottom [expr {double(min([lindex [dict get $pins VDD] 0], [lindex [dict get $pins VSS] 0])) / $dbu}]
set pair_top [expr {double(max([lindex [dict get $pins VDD] 1], [lindex [dict get $pins VSS] 1])) / $dbu}]
# centre of the gap above the lowest pair, in the slice's own coordinates
set gap [expr {($pair_top + $pair_bottom + $pair_pitch) / 2.0}]
foreach group {upright mirrored} orientations {{R0 MY} {MX R180}} {
  set centre [expr {$group eq "upright" ? $gap : $slice_height - $gap}]
  set centre [expr {fmod($centre, 2 * $pair_pitch)}]
  define_pdn_grid -name slices_$group -voltage_domains CORE -macro -cells crd_slice -orient $orientations \
    -halo {0 0 0 0}
  add_pdn_stripe -grid slices_$group -layer M8 -nets VDD -width 2.0 -pitch [expr {2 * $pair_pitch}] \
    -offset $centre
  add_pdn_stripe -grid slices_$group -layer M8 -nets VSS -width 2.0 -pitch [expr {2 * $pair_pitch}] \
    -offset [expr {fmod($centre + $pair_pitch, 2 * $pair_pitch)}]
  add_pdn_connect -grid slices_$group -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
  add_pdn_connect -grid slices_$group -layers {M8 M9} -cut_pitch {0.114 0.114}
}
