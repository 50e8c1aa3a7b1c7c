# signal nets with two or more pins and no wire, on a routed database
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
foreach name [lrange $unrouted 0 9] {
  puts "unrouted: $name"
}
puts "routed_nets $routed"
puts "unrouted_nets [llength $unrouted]"
