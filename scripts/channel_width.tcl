# plain channels between the slices of the top, where slice edges face each other with no macro between
if {![info exists ::env(LAYOUT_DB)] || ![file exists $::env(LAYOUT_DB)]} {
  puts "channel width: FAIL no database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : {given}}]"
  exit 1
}
read_db $::env(LAYOUT_DB)
set limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 12.0}]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "channel width: FAIL no block in $::env(LAYOUT_DB)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

set slices {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[[$inst getMaster] getName] eq "crd_slice"} {
    lappend slices $inst
  }
}
set slices [lmap name [lsort -dictionary [lmap inst $slices {$inst getName}]] {$block findInst $name}]
puts "slices [llength $slices], macros [llength $macros]"

# a pair faces across a gap where their spans overlap along the other axis. A macro in the strip
# between the facing edges makes the gap a macro channel, which is not measured here.
proc strip_blocked {x0 y0 x1 y1 skip} {
  foreach inst $::macros {
    if {$inst in $skip} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return [$inst getName]
    }
  }
  return ""
}

set measured 0
set wide {}
foreach first $slices {
  foreach second [lrange $slices [expr {[lsearch $slices $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    set pair "[$first getName] [$second getName]"
    if {$x1 > $x0 && $y1 <= $y0} {
      set direction vertical
      set strip [list $x0 $y1 $x1 $y0]
      set gap [expr {$y0 - $y1}]
    } elseif {$y1 > $y0 && $x1 <= $x0} {
      set direction horizontal
      set strip [list $x1 $y0 $x0 $y1]
      set gap [expr {$x0 - $x1}]
    } else {
      puts [format "%-22s not facing" $pair]
      continue
    }
    set blocker [strip_blocked {*}$strip [list $first $second]]
    if {$blocker ne ""} {
      puts [format "%-22s %-10s gap %8.3f um, %s between, not a plain channel" $pair $direction [expr {double($gap) / $dbu}] $blocker]
      continue
    }
    incr measured
    set width [expr {double($gap) / $dbu}]
    set ok [expr {$width <= $limit}]
    puts [format "%-22s %-10s gap %8.3f um, facing over %.3f um  %s" $pair $direction $width \
      [expr {double($direction eq "vertical" ? $x1 - $x0 : $y1 - $y0) / $dbu}] [expr {$ok ? "ok" : "over"}]]
    if {!$ok} {
      lappend wide [format "%s %.3f um" $pair $width]
    }
  }
}

if {[llength $slices] < 2 || $measured == 0} {
  puts "channel width: FAIL no plain channel between slices found"
  exit 1
}
if {[llength $wide]} {
  puts "channel width: FAIL [join $wide {, }] over $limit um"
  exit 1
}
puts "channel width: PASS ($measured channels at most $limit um)"
