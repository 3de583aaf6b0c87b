# CLOCK ARRIVALS
# Latest arrival at each register and macro clock pin, by clock, with the
# spread over all sinks and the port registers' distance from the mean.
proc arrival_stats { pins } {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if { $value ne "" && $value ne "INF" && $value ne "-INF" } {
      lappend values $value
    }
  }
  set values [lsort -real $values]
  set count [llength $values]
  if { $count == 0 } {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list $count [lindex $values 0] [expr { $sum / $count }] [lindex $values end]]
}

# Registers that launch an output or capture an input
set port_registers {}
foreach inst [concat [get_fanin -to [all_outputs] -startpoints_only -only_cells] \
                [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells]] {
  if { [get_full_name $inst] eq "" } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "is_register_clock"] {
    lappend port_registers [get_full_name $pin]
  }
}
set port_registers [lsort -unique $port_registers]

foreach clock {clk csr_clk} {
  set registers {}
  set macros {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
    if { [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0 } {
      continue
    }
    if { [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock] } {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  lassign [arrival_stats $registers] count low mean high
  puts [format "clock %-8s registers %5d  arrival %.1f to %.1f ps, mean %.1f, spread %.1f" \
    $clock $count $low $high $mean [expr { $high - $low }]]
  lassign [arrival_stats [concat $registers $macros]] count all_low all_mean all_high
  puts [format "clock %-8s all sinks %5d  arrival %.1f to %.1f ps, spread %.1f" \
    $clock $count $all_low $all_high [expr { $all_high - $all_low }]]
  foreach pin $macros {
    puts [format "  macro %-60s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set worst 0.0
  set worst_pin ""
  foreach name $port_registers {
    set pin [get_pins $name]
    if { [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0 } {
      continue
    }
    set offset [expr { [get_property $pin arrival_max_rise] - $mean }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
      set worst_pin $name
    }
  }
  puts [format "clock %-8s port registers: farthest from the mean %+.1f ps at %s" $clock $worst $worst_pin]
}
