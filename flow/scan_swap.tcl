set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net, made if the netlist leaves the port unread
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# every DFFHQNx flip-flop becomes the SDFHx of its size; SI stays open until the stitch
set swapped 0
foreach cell [get_cells -filter "ref_name =~ DFFHQNx*"] {
  set inst [$block findInst [get_full_name $cell]]
  set name [$inst getName]
  regexp {^DFFHQNx(\d+)_} [[$inst getMaster] getName] -> size
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$left} {
  error "$left flip-flops have no scan twin"
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"
