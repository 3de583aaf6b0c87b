# The narrower outline keeps the first stepping's east edge in the chip, so
# each pin of BASE_PINS_DEF keeps its layer and shape and moves with its own
# edge. East pins keep their distance from the east edge and west pins theirs
# from the west edge, both at their own y. North and south pins keep their
# order and stand over the same part of the floorplan: their x is carried
# from the first stepping's macro columns to this one's, then put on the pin
# layer's tracks at no less than the first stepping's closest spacing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# FIRST STEPPING
set def [open $::env(BASE_PINS_DEF)]
set base_die {}
set section ""
set pins {}
set base_macros {}
set pending {}
while { [gets $def line] >= 0 } {
  if { [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1] } {
    set base_die [list $x0 $y0 $x1 $y1]
    continue
  }
  if { [regexp {^(COMPONENTS|PINS) } $line -> section] } {
    continue
  }
  if { [regexp {^END (COMPONENTS|PINS)} $line] } {
    set section ""
    continue
  }
  if { $section eq "COMPONENTS" } {
    if { [regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> name master x y] &&
         [[[ord::get_db] findMaster $master] isBlock] } {
      lappend base_macros [list [string map {\\ {}} $name] $master $x]
    }
  } elseif { $section eq "PINS" } {
    if { [regexp {^\s*- (\S+) \+ NET \S+ .*USE SIGNAL} $line -> name] } {
      set pending [list $name]
    } elseif { $pending ne {} && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1] } {
      lappend pending $layer $x0 $y0 $x1 $y1
    } elseif { $pending ne {} && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> x y] } {
      lappend pins [concat $pending $x $y]
      set pending {}
    } elseif { $pending ne {} && [regexp {;\s*$} $line] } {
      utl::error FLW 930 "pin [lindex $pending 0] has a shape or orientation that this script does not read"
    }
  }
}
close $def
if { [llength $base_die] != 4 || [llength $base_macros] == 0 } {
  utl::error FLW 931 "no outline or no macros in $::env(BASE_PINS_DEF)"
}
lassign $base_die base_x0 base_y0 base_x1 base_y1
if { $base_y1 - $base_y0 != $die_y1 - [$die yMin] } {
  utl::error FLW 932 "the outline's height differs from the first stepping's"
}
set width_returned [expr { $base_x1 - $die_x1 }]

# COLUMN MAP
# Each macro's west and east edges in both layouts, with the die's edges.
set points [list [list $base_x0 [$die xMin]] [list $base_x1 $die_x1]]
foreach macro $base_macros {
  lassign $macro name master x
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 933 "the first stepping's macro $name is not in this layout"
  }
  set width [[$inst getMaster] getWidth]
  set box [$inst getBBox]
  lappend points [list $x [$box xMin]] [list [expr { $x + $width }] [$box xMax]]
}
set points [lsort -integer -index 0 -unique $points]
proc carried_x { x } {
  set previous [lindex $::column_points 0]
  foreach point [lrange $::column_points 1 end] {
    lassign $previous base0 new0
    lassign $point base1 new1
    if { $x <= $base1 } {
      return [expr { $new0 + ($x - $base0) * double($new1 - $new0) / ($base1 - $base0) }]
    }
    set previous $point
  }
  return [lindex $previous 1]
}
set ::column_points $points
for {set index 1} {$index < [llength $points]} {incr index} {
  if { [lindex $points $index 1] <= [lindex $points [expr { $index - 1 }] 1] } {
    utl::error FLW 934 "the macro columns do not keep their order"
  }
}

# EAST AND WEST PINS
set shorter {}
set placed 0
foreach pin $pins {
  lassign $pin name layer x0 y0 x1 y1 x y
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 935 "the first stepping's pin $name is no port here"
  }
  if { $x + $x0 <= $base_x0 } {
    set new_x $x
  } elseif { $x + $x1 >= $base_x1 } {
    set new_x [expr { $x - $width_returned }]
  } elseif { $y + $y0 <= $base_y0 || $y + $y1 >= $base_y1 } {
    lappend shorter [list [carried_x $x] $name $layer $x0 $y0 $x1 $y1 $x $y]
    continue
  } else {
    utl::error FLW 936 "pin $name stands off every edge"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr { $new_x + $x0 }] [expr { $y + $y0 }] \
    [expr { $new_x + $x1 }] [expr { $y + $y1 }]
  $bpin setPlacementStatus FIRM
  incr placed
}

# NORTH AND SOUTH PINS
# Each edge in the first stepping's order: its closest spacing, then every
# pin on the nearest track east of the previous one by that spacing, pushed
# back west from the far end if the edge runs out.
foreach edge {north south} {
  set row {}
  foreach pin $shorter {
    set y [lindex $pin 8]
    if { ($edge eq "north") == ($y > ($base_y0 + $base_y1) / 2) } {
      lappend row $pin
    }
  }
  if { $row eq {} } {
    continue
  }
  set row [lsort -real -index 7 $row]
  set spacing $die_x1
  for {set index 1} {$index < [llength $row]} {incr index} {
    set gap [expr { [lindex $row $index 7] - [lindex $row [expr { $index - 1 }] 7] }]
    set spacing [expr { min($spacing, $gap) }]
  }
  set layer [lindex $row 0 2]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set spacing [expr { int(ceil(double($spacing) / $step)) * $step }]
  set lowest [expr { $origin + int(ceil(double(max(-[lindex $row 0 3], 0) - $origin) / $step)) * $step }]
  set highest [expr { $origin + int(floor(double($die_x1 - [lindex $row 0 5] - $origin) / $step)) * $step }]
  set xs {}
  set previous [expr { $lowest - $spacing }]
  foreach pin $row {
    set x [expr { $origin + round(([lindex $pin 0] - $origin) / double($step)) * $step }]
    set x [expr { max($x, $previous + $spacing) }]
    lappend xs $x
    set previous $x
  }
  set next [expr { $highest + $spacing }]
  for {set index [expr { [llength $xs] - 1 }]} {$index >= 0} {incr index -1} {
    set x [expr { min([lindex $xs $index], $next - $spacing) }]
    lset xs $index $x
    set next $x
  }
  if { [lindex $xs 0] < $lowest } {
    utl::error FLW 937 "the $edge edge is too short for its [llength $row] pins"
  }
  foreach pin $row x $xs {
    lassign $pin carried name layer x0 y0 x1 y1 base_x y
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr { $x + $x0 }] [expr { $y + $y0 }] \
      [expr { $x + $x1 }] [expr { $y + $y1 }]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  utl::info FLW 938 [format "%d %s pins on %s at least %.3f um apart" [llength $row] $edge $layer \
    [expr { $spacing / double($dbu) }]]
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 939 "port [$bterm getName] has no pin in the first stepping's DEF"
  }
}
utl::info FLW 940 [format "placed %d pins, the west edge %.3f um east of the first stepping's" $placed \
  [expr { $width_returned / double($dbu) }]]
