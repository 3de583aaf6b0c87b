# RESET PINS' RELEASE BOUND
# Sourced by the timing model's session after the model is written, so that
# the bound is read in the same session and corner. For each reset pin and
# each transition of its table, every release path from the pin's rising edge
# to a synchronizer's asynchronous pin is written as one row: the derated
# arrival at the synchronizer's pin less the arrival at the block's pin, plus
# the flop's recovery time. No slack is read, so neither the input delay's
# reference clock nor the clock uncertainty enters the bound.

# The pin's max_transition as the model gives it, in the model's time unit.
proc model_max_transition { model pin } {
  set file [open $model]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    error "$model: no pin $pin"
  }
  # The pin's own attributes stand before its first group.
  set open [string first "\{" $text $start]
  set end [string first "\{" $text [expr { $open + 1 }]]
  if { $end < 0 } {
    set end end
  }
  if { ![regexp {max_transition\s*:\s*([0-9.eE+-]+)\s*;} [string range $text $open $end] -> value] } {
    error "$model: no max_transition on pin $pin"
  }
  return $value
}

# The table's transitions: zero, 5 ps doubling while below the pin's
# max_transition, then the max_transition itself, as the model's own tables
# are laid out.
proc release_transitions { max_transition } {
  set points {0}
  for { set point 5.0 } { $point < $max_transition } { set point [expr { $point * 2 }] } {
    lappend points [format %g $point]
  }
  lappend points $max_transition
  return $points
}

proc write_reset_bounds { model corner pins path } {
  set file [open $path.tmp w]
  puts $file [join {corner pin transition_ps endpoint path_delay check_role end_edge start_arrival_ps \
                      end_arrival_ps recovery_ps bound_ps} \t]
  foreach pin $pins {
    set port [get_ports $pin]
    if { $port eq "" } {
      error "no port $pin"
    }
    foreach transition [release_transitions [model_max_transition $model $pin]] {
      set_input_transition $transition $port
      set ends [find_timing_paths -rise_from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
      if { [llength $ends] == 0 } {
        puts $file [join [list $corner $pin $transition none - - - - - - -] \t]
        continue
      }
      foreach end $ends {
        set points [$end points]
        set start [expr { [[lindex $points 0] arrival] * 1e12 }]
        set arrival [expr { [[lindex $points end] arrival] * 1e12 }]
        set recovery [expr { [$end margin] * 1e12 }]
        set bound [expr { $arrival - $start + $recovery }]
        puts $file [join [list $corner $pin $transition [get_full_name [$end pin]] [$end is_path_delay] \
                            [$end check_role] [string map {^ rise v fall} [$end end_transition]] [format %.4f $start] [format %.4f $arrival] \
                            [format %.4f $recovery] [format %.4f $bound]] \t]
      }
    }
    set_input_transition 0 $port
  }
  close $file
  file rename -force $path.tmp $path
}
