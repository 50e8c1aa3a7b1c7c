set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set middle [expr {double([$die yMax] + [$die yMin]) / 2.0 / $dbu}]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# east edge, lower half, upward from the corner nearest the die centre: reference port, block input,
# record port, then control, events, clock, reset and scan; each pin gets three M4 tracks
set pin_pitch 0.144
set groups {
  {ref_*}
  {blk_*}
  {rec_*}
  {ctl_* evt_* core_clk core_rst_n scan_*}
}

set y $bottom
foreach patterns $groups {
  set names [port_names $block $patterns]
  set top [expr {$y + [llength $names] * $pin_pitch}]
  set_io_pin_constraint -pin_names $names -region right:[format %.3f $y]-[format %.3f $top]
  set y [expr {$top + 1.0}]
}
if {$y > $middle} {
  error "the slice pins need [format %.1f [expr {$y - $bottom}]] um of the east edge, more than its lower half"
}
