source [file join [file dirname [info script]] .. slices.tcl]

# SPARE CELL GROUPS
# Groups of combinational cells in the main Vt, for functional fixes in metal
# alone. One tie-low cell holds every input of its group, and the outputs are
# left open. The groups stand on a grid over every standard-cell region,
# denser in the middle band, and are fixed before legalization so that the
# other cells legalize around them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

set group_cells {
  tielo TIELOx1  inv0 INVx1  inv1 INVx1  nand0 NAND2x1  nand1 NAND2x1  nor0 NOR2x1  nor1 NOR2x1
  aoi22 AOI22x1  oai22 OAI22x1  xor2 XOR2x1  buf BUFx2
}
set ::spare_width 0
foreach {kind cell} $group_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if { $master eq "NULL" } {
    utl::error FLW 960 "no master ${cell}_ASAP7_75t_R for the spare cells"
  }
  dict set masters $kind $master
  incr ::spare_width [$master getWidth]
}

# REGIONS
# The weight macros give the tiers, the channels and the east and west
# strips. Each region gets its share of the grid.
set macros [weight_macros $block]
set middle_y [expr { ($core_y0 + $core_y1) / 2 }]
set north {}
set south {}
set west_edge $core_x1
set east_edge $core_x0
dict for {key inst} $macros {
  set box [$inst getBBox]
  if { [$box yMin] > $middle_y } {
    lappend north $box
  } else {
    lappend south $box
  }
  set west_edge [expr { min($west_edge, [$box xMin]) }]
  set east_edge [expr { max($east_edge, [$box xMax]) }]
}
set north_low [tcl::mathfunc::min {*}[lmap box $north { $box yMin }]]
set north_high [tcl::mathfunc::max {*}[lmap box $north { $box yMax }]]
set south_low [tcl::mathfunc::min {*}[lmap box $south { $box yMin }]]
set south_high [tcl::mathfunc::max {*}[lmap box $south { $box yMax }]]
set core_width [expr { $core_x1 - $core_x0 }]

set targets {}
foreach {strip y} [list north [expr { ($north_high + $core_y1) / 2 }] south [expr { ($core_y0 + $south_low) / 2 }]] {
  for {set i 0} {$i < 4} {incr i} {
    lappend targets $strip [expr { $core_x0 + round(($i + 0.5) * $core_width / 4) }] $y
  }
}
# The tier bands' groups stand a quarter of the tier's height from its inner
# edge, and the middle band's grid has no column on the centre line, so that
# none takes the place of the clock tree's taps and spine.
set north_y [expr { $north_low + ($north_high - $north_low) / 4 }]
set south_y [expr { $south_high - ($south_high - $south_low) / 4 }]
foreach tier [list $north_y $south_y] {
  lappend targets west [expr { ($core_x0 + $west_edge) / 2 }] $tier
  lappend targets east [expr { ($east_edge + $core_x1) / 2 }] $tier
}
for {set k 0} {$k < $::env(WEIGHT_SLICES)} {incr k} {
  lassign [slice_channel $macros $k] x0 y0 x1 y1
  lappend targets channel [expr { ($x0 + $x1) / 2 }] [expr { $y0 > $middle_y ? $north_y : $south_y }]
}
for {set j 0} {$j < 3} {incr j} {
  for {set i 0} {$i < 4} {incr i} {
    lappend targets middle [expr { $core_x0 + round(($i + 0.5) * $core_width / 4) }] \
      [expr { $south_high + round(($j + 0.5) * ($north_low - $south_high) / 3) }]
  }
}

# FIXED SHAPES
# Taps, macros and groups already placed. Other cells are still unlegalized
# and make room later.
set ::spare_fixed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
    set box [$inst getBBox]
    lappend ::spare_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc span_is_free { x0 y0 x1 y1 } {
  foreach box $::spare_fixed {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 } {
      return 0
    }
  }
  return 1
}

# A group takes the row piece nearest to its grid point with a free span of
# its width within 10 um of the point, on the site grid.
proc find_spot { target_x target_y } {
  set block [ord::get_db_block]
  set width $::spare_width
  set reach [expr { 10 * [$block getDbUnitsPerMicron] }]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] - [$box xMin] < $width } {
      continue
    }
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend rows [list [expr { abs($centre - $target_y) }] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry distance row
    if { $distance > 4 * $reach } {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr { $target_x - $width / 2 }]
    set start [expr { [$box xMin] + (($start - [$box xMin]) / $site) * $site }]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach x [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        if { $x < [$box xMin] || $x + $width > [$box xMax] } {
          continue
        }
        if { [span_is_free $x [$box yMin] [expr { $x + $width }] [$box yMax]] } {
          return [list $x $row]
        }
      }
    }
  }
  return {}
}

# GROUPS
set number 0
foreach {region target_x target_y} $targets {
  set spot [find_spot $target_x $target_y]
  if { $spot eq {} } {
    utl::error FLW 961 "no room for a spare group in the $region region near\
      ([expr { $target_x / double($dbu) }], [expr { $target_y / double($dbu) }])"
  }
  lassign $spot x row
  set y [[$row getBBox] yMin]
  set group [format "spare_g%02d" $number]
  set low [odb::dbNet_create $block ${group}_low]
  $low setSigType SIGNAL
  set left $x
  foreach {kind cell} $group_cells {
    set inst [odb::dbInst_create $block [dict get $masters $kind] ${group}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ne "SIGNAL" } {
        continue
      }
      if { $kind eq "tielo" && [$iterm getIoType] eq "OUTPUT" } {
        $iterm connect $low
      } elseif { $kind ne "tielo" && [$iterm getIoType] eq "INPUT" } {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
  }
  $low setDoNotTouch 1
  lappend ::spare_fixed [list $left $y $x [[$row getBBox] yMax]]
  utl::info FLW 962 [format "%s %-7s at (%.3f, %.3f)" $group $region [expr { $left / double($dbu) }] \
    [expr { $y / double($dbu) }]]
  incr number
}
global_connect
utl::info FLW 963 "placed $number spare groups of [expr { [llength $group_cells] / 2 }] cells"
