set block [ord::get_db_block]

# REGISTER TREE
# Nets reached from clk through the tree's buffers, not through clock gates;
# those that clock registers are the leaves.
proc is_register_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK" }]
}

set leaves {}
set tree_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  lappend tree_nets $net
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      foreach out [$inst getITerms] {
        if { [$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" } {
          lappend queue [$out getNet]
        }
      }
    } elseif { [is_register_clock $iterm] } {
      incr registers
    }
  }
  if { $registers > 0 } {
    lappend leaves $net
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 952 "no leaf of the clk register tree found"
}

# Nets that feed the leaf buffers
set branches [dict create]
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if { [$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" } {
          dict lappend branches [[$input getNet] getName] $driver
        }
      }
    }
  }
}

# MACRO CLOCK BUFFERS
# Each macro gets a buffer of its own beside its clock pins, fed from the
# branch whose leaf buffers stand nearest, so that it is clocked at the level
# of the registers around it and its 25 fF load stays off their leaves.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}
dict for {inst_name pin_names} $macro_pins {
  set macro [$block findInst $inst_name]
  set box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best {}
  dict for {net_name drivers} $branches {
    foreach driver $drivers {
      lassign [$driver getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best eq {} || $distance < [lindex $best 0] } {
        set best [list $distance $net_name]
      }
    }
  }
  lassign $best distance net_name

  set macro_box [$macro getBBox]
  set buffer_width [$buffer_master getWidth]
  if { $pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set x [expr { [$macro_box xMax] + $dbu }]
  } else {
    set x [expr { [$macro_box xMin] - $dbu - $buffer_width }]
  }
  set name "clkbuf_macro_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$block findNet $net_name]
  set clock_net [odb::dbNet_create $block "${name}_clk"]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $clock_net
  }
  utl::info FLW 953 [format "%s on %s from %s, %.1f um from its leaf buffers" $inst_name $name $net_name \
    [expr { $distance / double($dbu) }]]
}
detailed_placement

# MACRO CLOCK ARRIVAL
# Each macro buffer is moved to the tree net whose arrival, plus the buffer's
# own stage as measured, comes nearest to the mean register arrival less the
# macros' lead. The lead eases the 50 ps of hold at the macro inputs, but the
# skew limit counts the macro clock pins too.
set macro_lead $::env(MACRO_CLOCK_LEAD)
estimate_parasitics -placement
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
  if { [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock] } {
    continue
  }
  if { [lsearch -exact [get_full_name [get_property $pin clocks]] clk] >= 0 } {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
}
set target [expr { $sum / $count - $macro_lead }]

proc driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

set candidates {}
foreach net $tree_nets {
  set driver [driver_pin $net]
  if { $driver ne "NULL" } {
    lassign [[$driver getInst] getLocation] x y
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lappend candidates [list $net $x $y $arrival]
  }
}

proc pin_arrival { iterm } {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc macro_arrival { buffer } {
  set latest 0.0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      set latest [expr { max($latest, [pin_arrival $iterm]) }]
    }
  }
  return $latest
}

set buffers {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_macro_* [$inst getName]] } {
    lappend buffers $inst
  }
}

# Three rounds, each timed afresh. Every buffer ends on the best net it tried.
set best_net [dict create]
set best_error [dict create]
set tried [dict create]
for {set round 0} {$round < 3} {incr round} {
  foreach buffer $buffers {
    set name [$buffer getName]
    set input [$buffer findITerm A]
    set arrival [macro_arrival $buffer]
    set error [expr { $arrival - $target }]
    dict lappend tried $name [[$input getNet] getName]
    if { ![dict exists $best_error $name] || abs($error) < abs([dict get $best_error $name]) } {
      dict set best_error $name $error
      dict set best_net $name [$input getNet]
    }
    if { abs($error) < 10 } {
      continue
    }
    set stage [expr { $arrival - [pin_arrival [driver_pin [$input getNet]]] }]
    lassign [$buffer getLocation] buffer_x buffer_y
    set best {}
    foreach candidate $candidates {
      lassign $candidate net x y candidate_arrival
      if { [lsearch -exact [dict get $tried $name] [$net getName]] >= 0 } {
        continue
      }
      set distance [expr { (abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu) }]
      if { $distance > 60 } {
        continue
      }
      # A longer wire adds to the stage, about 0.3 ps a micron at the slow corner.
      set cost [expr { abs($candidate_arrival + $stage + 0.3 * $distance - $target) }]
      if { $best eq {} || $cost < [lindex $best 0] } {
        set best [list $cost $net]
      }
    }
    if { $best ne {} } {
      $input disconnect
      $input connect [lindex $best 1]
    }
  }
  estimate_parasitics -placement
}

foreach buffer $buffers {
  set name [$buffer getName]
  set input [$buffer findITerm A]
  if { [$input getNet] ne [dict get $best_net $name] } {
    $input disconnect
    $input connect [dict get $best_net $name]
  }
  set_dont_touch [get_cells $name]
  utl::info FLW 954 [format "%s on %s, %+.1f ps from its target of %.1f ps" $name \
    [[dict get $best_net $name] getName] [dict get $best_error $name] $target]
}
estimate_parasitics -placement
