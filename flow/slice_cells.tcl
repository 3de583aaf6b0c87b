source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]
set macros [weight_macros $block]

# SLICE CELLS
# A cell belongs to slice k if it is named inside it, or if every one of its
# signal nets, apart from clock, reset and enable trees, reaches only slice k.
set fanout_limit 40

set owner [dict create]
foreach inst [$block getInsts] {
  set k [slice_of_name [$inst getName]]
  if { $k >= 0 && ![[$inst getMaster] isBlock] } {
    dict set owner [$inst getName] $k
  }
}
dict for {key inst} $macros {
  dict set owner [$inst getName] [lindex $key 0]
}
set added 1
while { $added > 0 } {
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $owner $name] || [$inst isFixed] || [[$inst getMaster] isBlock] } {
      continue
    }
    set slices {}
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit } {
        continue
      }
      if { [llength [$net getBTerms]] > 0 } {
        set outside 1
        break
      }
      foreach other_iterm [$net getITerms] {
        set other [$other_iterm getInst]
        if { $other eq $inst } {
          continue
        }
        set other_name [$other getName]
        if { [dict exists $owner $other_name] } {
          lappend slices [dict get $owner $other_name]
        } else {
          set outside 1
          break
        }
      }
      if { $outside } {
        break
      }
    }
    set slices [lsort -unique $slices]
    if { !$outside && [llength $slices] == 1 } {
      dict set owner $name [lindex $slices 0]
      incr added
    }
  }
}

# Each slice cell is aimed at the mean position of the macro pins and slice
# cells that it reaches, and packed into the nearest free sites of the
# channel rows.
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set aim [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {name k} $owner {
    set inst [$block findInst $name]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } {
          continue
        }
        if { [[$other_inst getMaster] isBlock] } {
          lassign [pin_centre $other] x y
        } elseif { [dict exists $aim [$other_inst getName]] } {
          lassign [dict get $aim [$other_inst getName]] x y
        } else {
          continue
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set aim $name [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}

set placed 0
for {set k 0} {$k < $::env(WEIGHT_SLICES)} {incr k} {
  lassign [slice_channel $macros $k] x0 y0 x1 y1
  set free [dict create]
  set blocked {}
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if { [$inst isPlaced] && ![[$inst getMaster] isBlock] && [$ibox xMin] >= $x0 && [$ibox xMax] <= $x1 \
         && [$ibox yMin] >= $y0 && [$ibox yMax] <= $y1 } {
      lappend blocked [list [$ibox xMin] [$ibox yMin] [$ibox xMax]]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1 } {
      continue
    }
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach cell $blocked {
      lassign $cell cell_x0 cell_y cell_x1
      if { $cell_y != [$box yMin] } {
        continue
      }
      set next {}
      foreach span $spans {
        lassign $span a b
        if { $cell_x1 <= $a || $cell_x0 >= $b } {
          lappend next $span
          continue
        }
        if { $cell_x0 > $a } { lappend next [list $a $cell_x0] }
        if { $cell_x1 < $b } { lappend next [list $cell_x1 $b] }
      }
      set spans $next
    }
    dict set free [$box yMin] [list $row $spans]
  }
  set row_ys [lsort -integer [dict keys $free]]
  set centre [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
  set cells {}
  dict for {name owner_k} $owner {
    set inst [$block findInst $name]
    if { $owner_k == $k && ![[$inst getMaster] isBlock] } {
      set target [expr { [dict exists $aim $name] ? [dict get $aim $name] : $centre }]
      lappend cells [list $name {*}$target]
    }
  }
  foreach cell [lsort -real -index 2 $cells] {
    lassign $cell name aim_x aim_y
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row_y $row_ys {
      set row_cost [expr { abs($row_y - $aim_y) }]
      if { $best ne {} && $row_cost >= [lindex $best 0] } {
        continue
      }
      lassign [dict get $free $row_y] row spans
      set site_width [[$row getSite] getWidth]
      foreach span $spans {
        lassign $span a b
        if { $b - $a < $width } {
          continue
        }
        set x [expr { $a + round(($aim_x - $width / 2 - $a) / double($site_width)) * $site_width }]
        set x [expr { min(max($x, $a), $b - $width) }]
        set cost [expr { $row_cost + abs($x + $width / 2 - $aim_x) }]
        if { $best eq {} || $cost < [lindex $best 0] } {
          set best [list $cost $row_y $span $x]
        }
      }
    }
    if { $best eq {} } {
      utl::error FLW 940 "channel of slice $k is full"
    }
    lassign $best cost row_y span x
    lassign [dict get $free $row_y] row spans
    lassign $span a b
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set index [lsearch -exact $spans $span]
    set pieces {}
    if { $x > $a } { lappend pieces [list $a $x] }
    if { $x + $width < $b } { lappend pieces [list [expr { $x + $width }] $b] }
    dict set free $row_y [list $row [lreplace $spans $index $index {*}$pieces]]
    incr placed
  }
}
utl::info FLW 941 "placed $placed slice cells in their channels"
