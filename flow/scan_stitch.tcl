set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# the clock port that a clock pin traces back to, through clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# a port's net, made if the netlist leaves the port open
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a net that loses its last sink takes its tie cell along
proc release {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# scan flip-flops by clock domain and, inside a domain, in strips across the die with the direction
# alternating
set domains {}
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
  set inst [$block findInst [get_full_name $cell]]
  lassign [$inst getLocation] x y
  dict lappend domains [clock_root [$inst findITerm CLK]] [list $x $y $inst]
}
set roots [lsort -unique [dict keys $domains]]
set roots [concat [lsearch -all -inline -exact $roots core_clk] [lsearch -all -inline -not -exact $roots core_clk]]
set sorted {}
foreach root $roots {
  set flops [lsort -integer -index 0 [dict get $domains $root]]
  set strip [expr {max(1, ([llength $flops] + $chains - 1) / $chains)}]
  set count 0
  set list {}
  for {set start 0} {$start < [llength $flops]} {incr start $strip} {
    set part [lsort -integer -index 1 [lrange $flops $start [expr {$start + $strip - 1}]]]
    if {$count % 2} {
      set part [lreverse $part]
    }
    lappend list {*}$part
    incr count
  }
  dict set sorted $root $list
  puts "scan: [llength $flops] flip-flops on clock [expr {$root eq {} ? {(none)} : $root}]"
  foreach item $flops {
    dict set root_of [lindex $item 2] $root
  }
}

# the other clocks' flip-flops go in the middle of the first chain's core segment, so that every
# chain starts and ends on core flip-flops and the scan ports stay on the core clock
set order [dict get $sorted [lindex $roots 0]]
set others {}
foreach root [lrange $roots 1 end] {
  lappend others {*}[dict get $sorted $root]
}
if {[llength $others]} {
  set total [expr {[llength $order] + [llength $others]}]
  set split [expr {max(1, min([llength $order] - 1, ($total / $chains - [llength $others]) / 2))}]
  set order [concat [lrange $order 0 [expr {$split - 1}]] $others [lrange $order $split end]]
}

# hardened blocks on each chain, after the block's own segment, in name order
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL"} {
    lappend blocks [$inst getName]
  }
}
set blocks [lsort -dictionary $blocks]

# a lockup latch, open while the clock is low, holds each hop between levels for half a cycle, so
# that skew between the top's tree and a block's inner tree can't break hold in shift
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockup_clock [[$block findBTerm core_clk] getNet]
proc lockup {block master clock name input} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

set total [llength $order]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set segment [lrange $order $first $last]

  # no chain ends on a synchronizer's first stage
  set tail_inst [lindex $segment end 2]
  if {[llength $segment] > 1 && [string match *first_stage* [$tail_inst getName]]} {
    set segment [lreplace $segment end-1 end [lindex $segment end] [lindex $segment end-1]]
  }

  # where the chain passes from one clock's flip-flops to another's, a lockup latch on the launching
  # clock holds the hop, since the tester runs both clocks together in shift
  set tail [port_net $block "scan_in\[$chain\]"]
  set previous_root ""
  set crossings 0
  foreach item $segment {
    set inst [lindex $item 2]
    set root [dict get $root_of $inst]
    if {$previous_root ne "" && $root ne "" && $root ne $previous_root} {
      set tail [lockup $block $lockup_master [[$block findBTerm $previous_root] getNet] \
        "scan_lockup_${chain}_$previous_root" $tail]
      incr crossings
    }
    set previous_root $root
    [$inst findITerm SI] connect $tail
    set tail [[$inst findITerm QN] getNet]
    if {$tail eq "NULL"} {
      set tail [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $tail
    }
  }

  foreach name $blocks {
    set inst [$block findInst $name]
    set input [$inst findITerm "scan_in\[$chain\]"]
    set old [$input getNet]
    $input disconnect
    release $old
    $input connect [lockup $block $lockup_master $lockup_clock "scan_lockup_${chain}_$name" $tail]
    set output [$inst findITerm "scan_out\[$chain\]"]
    set tail [$output getNet]
    if {$tail eq "NULL" || [llength [$tail getITerms]] > 1 || [llength [$tail getBTerms]]} {
      if {$tail ne "NULL"} {
        $output disconnect
        release $tail
      }
      set tail [odb::dbNet_create $block "scan_hop_${chain}_$name"]
      $output connect $tail
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    release $old
  }
  if {[llength [$tail getBTerms]]} {
    error "scan chain $chain ends on a net that already drives a port"
  }
  $port connect $tail
  puts "scan: chain $chain holds [llength $segment] flip-flops, [llength $blocks] block segments and [expr {[llength $blocks] + $crossings}] lockup latches"
}
global_connect
