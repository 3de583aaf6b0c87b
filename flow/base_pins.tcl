# Every signal pin takes the shape and layer that it has in the first
# stepping's routed DEF (BASE_PINS_DEF), so that a layout of another netlist
# drops into the same place. The pins are fixed, or the placement stage's pin
# placer would place them again.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set def [open $::env(BASE_PINS_DEF)]
set in_pins 0
set pins 0
set pending {}
while { [gets $def line] >= 0 } {
  if { [regexp {^PINS } $line] } {
    set in_pins 1
    continue
  }
  if { !$in_pins } {
    continue
  }
  if { [regexp {^END PINS} $line] } {
    break
  }
  if { [regexp {^\s*- (\S+) \+ NET \S+ .*USE SIGNAL} $line -> name] } {
    set pending [list $name]
  } elseif { $pending ne {} && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1] } {
    lappend pending $layer $x0 $y0 $x1 $y1
  } elseif { $pending ne {} && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> x y] } {
    lassign $pending name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      utl::error FLW 913 "the first stepping's pin $name is no port here"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr { $x + $x0 }] [expr { $y + $y0 }] \
      [expr { $x + $x1 }] [expr { $y + $y1 }]
    $bpin setPlacementStatus FIRM
    set pending {}
    incr pins
  } elseif { $pending ne {} && [regexp {;\s*$} $line] } {
    utl::error FLW 914 "pin [lindex $pending 0] has a shape or orientation that this script does not read"
  }
}
close $def
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 915 "port [$bterm getName] has no pin in the first stepping's DEF"
  }
}
utl::info FLW 916 "placed $pins pins from the first stepping"
