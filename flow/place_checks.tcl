source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Messages between the two markers come from the constraints alone, not from
# reading the libraries of both corners.
puts "FLOW-CHECK constraints begin"
read_sdc $::env(PROJECT_SDC)

set block [ord::get_db_block]
set failures 0

# CONSTRAINTS
# Every endpoint is timed, and no clock or loop is left open.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
puts "FLOW-CHECK constraints end"

# MACROS
# Each macro is placed, inside the core, on the manufacturing grid, and clear of every other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "FLOW-CHECK macro $name is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FLOW-CHECK macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "FLOW-CHECK macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FLOW-CHECK macro $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}
puts "FLOW-CHECK [llength $macros] macros checked"

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each net is one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "FLOW-CHECK [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FLOW-CHECK $net: $message"
    incr failures
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  puts "FLOW-CHECK placement: $message"
  incr failures
}

puts "FLOW-CHECK failures $failures"
