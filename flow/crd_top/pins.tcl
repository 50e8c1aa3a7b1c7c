set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# the channels between north and south slices, and the centre column between west and east slices;
# pins are constrained before the macros are placed, so these follow from the core and the slice's size
set core [$block getCoreArea]
set slice [[ord::get_db] findMaster crd_slice]
set channel [format %.3f-%.3f [expr {double([$core yMin] + [$slice getHeight]) / $dbu + 0.5}] \
  [expr {double([$core yMax] - [$slice getHeight]) / $dbu - 0.5}]]
set column [format %.3f-%.3f [expr {double([$core xMin] + [$slice getWidth]) / $dbu + 2}] \
  [expr {double([$core xMax] - [$slice getWidth]) / $dbu - 2}]]

# ingress from the west, egress to the east, both in the channel between the slices
set_io_pin_constraint -pin_names [port_names $block ing_*] -region left:$channel
set_io_pin_constraint -pin_names [port_names $block egr_*] -region right:$channel

# clocks, resets, ring and scan on the south edge under the centre column
set_io_pin_constraint -pin_names [port_names $block {core_clk ring_clk core_rst_n ring_rst_n ring_* scan_*}] \
  -region bottom:$column
