set block [ord::get_db_block]

# the clock port that a clock pin traces back to, through the tree and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# direct hops: a scan input wired straight to the QN of another scan flip-flop of the same clock
set next {}
set previous {}
set domain {}
set flops [lmap cell [get_cells -filter "ref_name =~ SDFH*"] {$block findInst [get_full_name $cell]}]
foreach inst $flops {
  dict set domain $inst [clock_source [$inst findITerm CLK]]
}
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "QN"} {
    continue
  }
  set from [$driver getInst]
  if {![string match SDFH* [[$from getMaster] getName]] || [dict get $domain $from] ne [dict get $domain $inst]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    incr sinks [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {$sinks == 1} {
    dict set next $from $inst
    dict set previous $inst $from
  }
}

# each run of direct hops keeps its first and last flip-flop; the ones between are taken leaf net by
# leaf net, so that most hops have both ends under one clock buffer and need no hold cells
set runs 0
set moved 0
set crossings_before 0
set crossings_after 0
foreach head $flops {
  if {[dict exists $previous $head] || ![dict exists $next $head]} {
    continue
  }
  set run [list $head]
  for {set inst $head} {[dict exists $next $inst]} {set inst [dict get $next $inst]} {
    lappend run [dict get $next $inst]
  }
  if {[llength $run] < 4} {
    continue
  }
  incr runs
  set tail [lindex $run end]
  set groups {}
  set leaf {}
  foreach inst [lrange $run 1 end-1] {
    set net [[$inst findITerm CLK] getNet]
    dict set leaf $inst $net
    dict lappend groups $net $inst
  }
  dict set leaf $head [[$head findITerm CLK] getNet]
  dict set leaf $tail [[$tail findITerm CLK] getNet]
  for {set index 1} {$index < [llength $run]} {incr index} {
    incr crossings_before [expr {[dict get $leaf [lindex $run $index]] ne [dict get $leaf [lindex $run $index-1]]}]
  }

  set order {}
  set current $head
  set here [centre $head]
  set group [dict get $leaf $head]
  while {[dict size $groups]} {
    if {![dict exists $groups $group]} {
      # the next leaf net: the one with a flip-flop nearest to the last one taken
      set best ""
      foreach {net members} $groups {
        foreach inst $members {
          set gap [distance $here [centre $inst]]
          if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
          }
        }
      }
      set group $best
    }
    set members [dict get $groups $group]
    set nearest 0
    set nearest_gap ""
    for {set index 0} {$index < [llength $members]} {incr index} {
      set gap [distance $here [centre [lindex $members $index]]]
      if {$nearest_gap eq "" || $gap < $nearest_gap} {
        set nearest $index
        set nearest_gap $gap
      }
    }
    set current [lindex $members $nearest]
    lappend order $current
    set here [centre $current]
    set members [lreplace $members $nearest $nearest]
    if {[llength $members]} {
      dict set groups $group $members
    } else {
      dict unset groups $group
    }
  }

  set chain [concat [list $head] $order [list $tail]]
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set inst [lindex $chain $index]
    set source [[[lindex $chain $index-1] findITerm QN] getNet]
    set input [$inst findITerm SI]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
      incr moved
    }
    incr crossings_after [expr {[dict get $leaf $inst] ne [dict get $leaf [lindex $chain $index-1]]}]
  }
}
puts "scan: $runs runs reordered by leaf clock net, $moved scan inputs moved, hops between leaf nets $crossings_before before, $crossings_after after"
