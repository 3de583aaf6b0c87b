# SCAN CHAIN ORDER ON THE CLOCK TREE
# Stitched before the tree existed, many shift hops joined flops of different
# leaf clusters, which hold repair then padded. Each chain keeps its flops and
# its two ends. The flops between are grouped by the net that clocks them, and
# the groups follow each other from the latest fast-corner arrival to the
# earliest, so that no hop between groups launches before it captures.
set block [ord::get_db_block]
set chain_count 8

# What drives a net through any buffers that hold repair or port buffering put
# there: a scan flop, a port, or NULL
proc scan_source { net } {
  for {set depth 0} {$depth < 64} {incr depth} {
    if { [llength [$net getBTerms]] } {
      return [lindex [$net getBTerms] 0]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [$inst findITerm SI] ne "NULL" } {
      return $inst
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

proc early_arrival { inst } {
  return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

# Chains as they stand, from scan_in to scan_out
set following [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si eq "NULL" || [$inst findITerm SE] eq "NULL" } {
    continue
  }
  set source [scan_source [$si getNet]]
  if { $source eq "NULL" } {
    utl::error FLW 983 "SI of [$inst getName] is driven by no flop and no port"
  }
  if { [$source getTypeName] eq "dbInst" } {
    dict set following [$source getName] $inst
  } elseif { [regexp {^scan_in\[([0-9]+)\]$} [$source getName] -> chain] } {
    dict set heads $chain $inst
  } else {
    utl::error FLW 984 "SI of [$inst getName] comes from port [$source getName]"
  }
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if { ![dict exists $heads $chain] } {
    utl::error FLW 980 "scan chain $chain has no first flop on scan_in"
  }
  set flops [list [dict get $heads $chain]]
  while { [dict exists $following [[lindex $flops end] getName]] } {
    lappend flops [dict get $following [[lindex $flops end] getName]]
    if { [llength $flops] > [dict size $following] + 1 } {
      utl::error FLW 985 "scan chain $chain runs in a loop"
    }
  }
  lappend chains $flops
}

# Buffers that hold repair left on shift hops lose their loads below, and go.
set hop_buffers {}
foreach flops $chains {
  foreach inst [lrange $flops 1 end] {
    set net [[$inst findITerm SI] getNet]
    while { 1 } {
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] eq "OUTPUT" } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "NULL" || [$driver findITerm SI] ne "NULL" || [llength [$net getBTerms]] } {
        break
      }
      lappend hop_buffers $driver
      set net [[$driver findITerm A] getNet]
    }
  }
}

# ORDER
# Within a group the next flop is the nearest one.
set moved 0
set new_chains {}
foreach flops $chains {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  dict for {net members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr { $sum + [early_arrival $inst] }]
    }
    lappend order [list $net [expr { $sum / [llength $members] }]]
  }
  set order [lsort -real -decreasing -index 1 $order]

  set chain [list $first]
  lassign [$first getLocation] x y
  foreach entry $order {
    set left [dict get $groups [lindex $entry 0]]
    while { [llength $left] } {
      set best -1
      set best_distance 0
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] other_x other_y
        set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
        if { $best < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend chain $inst
      lassign [$inst getLocation] x y
    }
  }
  lappend chain $last
  if { [llength $chain] != [llength $flops] } {
    utl::error FLW 981 "scan chain of [llength $flops] flops came out with [llength $chain]"
  }
  lappend new_chains $chain
}

# RESTITCH
# Every flop after the first takes its SI from the QN net of the flop before.
foreach flops $new_chains {
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set previous [lindex $flops [expr { $i - 1 }]]
    set si [[lindex $flops $i] findITerm SI]
    set qn_net [[$previous findITerm QN] getNet]
    if { [$si getNet] ne $qn_net } {
      $si disconnect
      $si connect $qn_net
      incr moved
    }
  }
}

set removed 0
foreach buffer $hop_buffers {
  set output [[$buffer findITerm Y] getNet]
  if { [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
utl::info FLW 982 "scan chains reordered on the clock tree: $moved SI pins moved, $removed hop buffers removed"
