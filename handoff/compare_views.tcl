source [file join [file dirname [info script]] common.tcl]
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)

# ROUTED BLOCK OR ONE-INSTANCE TOP
# The block is timed flat under the constraints that its views were written
# from. The top holds one instance of the view's cell, and carries the block's
# OCV derate on that instance, because the view's arcs are written without it.
if { $side eq "flat" } {
  read_corner_libraries $corner
  read_db $::env(VIEWS_DB)
  read_spef $::env(VIEWS_SPEF)
  read_mode_sdc $::env(VIEWS_SDC)
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs -no_clocks]
    unset_output_delay -clock $clock [all_outputs]
  }
} else {
  read_liberty $::env(VIEWS_LIB)
  read_verilog $::env(VIEWS_TOP)
  link_design $::env(VIEWS_TOP_CELL)
  create_clock -name clk -period $::env(VIEWS_PERIOD) [get_ports clk]
  set_propagated_clock [all_clocks]
  set block [get_cells u_block]
  set_timing_derate -early 0.95 -cell_delay $block
  set_timing_derate -late 1.05 -cell_delay $block
}

# BOUNDARY
# Both sides get the same boundary: every port delay zero against clk, no
# driver, 10 fF on each output and no uncertainty. The block's port budgets
# and the csr_clk uncertainty would otherwise enter one side only.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_load 10 $outputs
set_clock_uncertainty 0 [all_clocks]

# WORST PATH PER PORT
# One row per port, check, clock edge and data edge, with the slack in ps. An
# input has setup and hold rows against the capturing clock edge, an output
# max and min rows (its clock-to-output against a zero output delay) from the
# launching edge, so that paths of either csr_clk edge stay apart.
proc worst_end { args } {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if { $worst eq "" || [$end slack] < [$worst slack] } {
      set worst $end
    }
  }
  return $worst
}

# A row's name: the port's, or a label that names the port and its transition.
proc port_label { port } {
  if { [string match "*@*ps" $port] } {
    return $port
  }
  return [get_full_name $port]
}

proc table_row { file port check clock_edge data_edge end direction } {
  if { $end eq "" } {
    puts $file [join [list [port_label $port] $check $clock_edge $data_edge none - -] \t]
    return
  }
  if { $direction eq "input" } {
    set clock [$end target_clk]
    set pin [get_full_name [$end pin]]
  } else {
    set clock [$end source_clk]
    set pin [get_full_name [$end startpoint]]
  }
  set slack [format %.3f [expr { [$end slack] * 1e12 }]]
  puts $file [join [list [port_label $port] $check $clock_edge $data_edge $slack [get_name $clock] $pin] \t]
}

set clocks [all_clocks]
set file [open $::env(VIEWS_TABLE) w]
puts $file [join {port check clock_edge data_edge slack_ps clock pin} \t]
foreach port $inputs {
  foreach data_edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      foreach clock_edge {rise fall} {
        set end [worst_end -${data_edge}_from $port -${clock_edge}_to $clocks -path_delay $delay]
        table_row $file $port $check $clock_edge $data_edge $end input
      }
    }
  }
}
foreach port $outputs {
  foreach data_edge {rise fall} {
    foreach {check delay} {max max min min} {
      foreach clock_edge {rise fall} {
        set end [worst_end -${clock_edge}_from $clocks -${data_edge}_to $port -path_delay $delay]
        table_row $file $port $check $clock_edge $data_edge $end output
      }
    }
  }
}

# RESET PINS AT NONZERO TRANSITIONS
# Each reset pin is timed again at each transition of VIEWS_RESET_TRANSITIONS
# (pin=ps,ps ...), alike on both sides, under the row name pin@TRANSITIONps.
set reset_rows 0
if { ![info exists ::env(VIEWS_RESET_TRANSITIONS)] || [llength $::env(VIEWS_RESET_TRANSITIONS)] == 0 } {
  error "VIEWS_RESET_TRANSITIONS names no reset pin"
}
foreach entry $::env(VIEWS_RESET_TRANSITIONS) {
  lassign [split $entry =] name transitions
  set port [get_ports $name]
  if { $port eq "" } {
    error "no port $name"
  }
  foreach transition [split $transitions ,] {
    set_input_transition $transition $port
    set label "$name@${transition}ps"
    foreach data_edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        foreach clock_edge {rise fall} {
          set end [worst_end -${data_edge}_from $port -${clock_edge}_to $clocks -path_delay $delay]
          table_row $file $label $check $clock_edge $data_edge $end input
          incr reset_rows
        }
      }
    }
  }
  set_input_transition 0 $port
}
close $file
puts "VIEWS reset pins at nonzero transitions: $reset_rows rows"
puts "VIEWS table of $side at $corner: [llength $inputs] inputs, [llength $outputs] outputs"
