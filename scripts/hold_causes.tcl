set platform $::env(FLOW_HOME)/platforms/asap7

proc cannot_run { message } {
  puts "FAIL  cannot run: $message"
  exit 1
}

foreach name {HOLD_DB HOLD_SDC HOLD_TABLE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    cannot_run "$name is not set"
  }
}

# LIBRARIES
# One corner alone, FF unless HOLD_CORNER names SS, as the sign-off times it.
# The cells' Liberty goes first, so that its picosecond unit is the session's.
set corner FF
if { [info exists ::env(HOLD_CORNER)] && $::env(HOLD_CORNER) ne "" } {
  set corner $::env(HOLD_CORNER)
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]
    if { [llength $found] != 1 } {
      cannot_run "expected one $group $vt library at $corner, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}

# DESIGN
if { [catch { read_db $::env(HOLD_DB) } message] } {
  cannot_run $message
}

# MACRO LIBRARIES
# Those of the macros that the database holds, read once it is loaded.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  if { [catch { read_liberty $platform/lib/NLDM/$macro.lib } message] } {
    cannot_run $message
  }
}

# WIRES
source $platform/setRC.tcl
if { [info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne "" } {
  read_spef $::env(HOLD_SPEF)
  set wires "extracted wires"
} elseif { ![catch { estimate_parasitics -global_routing }] } {
  set wires "wires estimated on global routes"
} else {
  estimate_parasitics -placement
  set wires "wires estimated on the placement"
}

# The port delays count from the mean register arrival, so the wires must be
# known before the constraints are read.
set ::clock_tree_built 1
if { [catch { read_sdc $::env(HOLD_SDC) } message] } {
  cannot_run $message
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# HOLD BUFFERS
# The repair names its buffers hold<N>. A buffer whose input comes from
# another hold buffer belongs to the same chain and serves the same pin.
set buffers {}
foreach inst [$block getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    lappend buffers $inst
  }
}
if { [llength $buffers] == 0 } {
  cannot_run "no hold buffer in $::env(HOLD_DB)"
}

proc is_hold_buffer { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pins served: the first inputs past the chain of hold buffers, or output ports
proc served_pins { inst } {
  set served {}
  set queue [list $inst]
  while { [llength $queue] } {
    set queue [lassign $queue buffer]
    set net [output_net $buffer]
    if { $net eq "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend served [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      if { [is_hold_buffer [$iterm getInst]] } {
        lappend queue [$iterm getInst]
      } else {
        lappend served [list pin [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $served
}

# Unit and register group of a pin: the first level of the name, and the
# register's name without bit and lane indices
proc register_group { name } {
  set name [string map {\\ ""} $name]
  regsub {/[^/]*$} $name "" name
  regsub {\$.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name "" name
  return $name
}

proc unit_of { name } {
  set name [string map {\\ ""} $name]
  return [lindex [split $name "./"] 0]
}

proc port_group { name } {
  regsub {\[[0-9]+\]$} $name "" name
  if { [regexp {^(wt|inst|csr|ub|arr|scan)_} $name -> prefix] } {
    if { $prefix eq "csr" && $name eq "csr_aresetn" } {
      return csr_aresetn
    }
    return ${prefix}_*
  }
  return $name
}

proc early_clock_arrival { inst_name } {
  set pin [get_pins -quiet $inst_name/CLK]
  if { [llength $pin] == 0 } {
    set pin [get_pins -quiet $inst_name/clk]
  }
  if { [llength $pin] == 0 } {
    return ""
  }
  set value [get_property $pin arrival_min_rise]
  if { $value eq "" || $value eq "INF" || $value eq "-INF" } {
    return ""
  }
  return [format %.1f $value]
}

proc leaf_net { inst_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    return ""
  }
  foreach pin_name {CLK clk} {
    set iterm [$inst findITerm $pin_name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# CLASSIFICATION
# Each buffer is judged by the worst hold path through its output: by
# the pin that the path ends on (scan input, macro input, asynchronous reset,
# output port) and otherwise by where it starts (input port or register). A
# buffer with no hold path in this mode, such as those that the shift-mode
# repair put on the reset inputs, is judged by its longest path instead.
set table [open $::env(HOLD_TABLE) w]
puts $table [join {buffer class unit group start end slack_ps launch_arrival_ps capture_arrival_ps launch_leaf capture_leaf timing served} \t]
set counts [dict create]
set unit_counts [dict create]
set group_counts [dict create]
set endpoints [dict create]
set leaf_pairs [dict create]
foreach buffer $buffers {
  set name [$buffer getName]
  set output [get_pins $name/Y]
  set timing min
  set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
  if { $path eq "" } {
    set timing max
    set path [lindex [find_timing_paths -through $output -path_delay max -group_path_count 1] 0]
  }
  set slack ""
  if { $path ne "" } {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set slack [format %.1f [get_property $path slack]]
  } else {
    set timing none
    set served [lindex [served_pins $buffer] 0]
    set start ""
    if { $served eq "" } {
      set end ""
    } elseif { [lindex $served 0] eq "port" } {
      set end [lindex $served 1]
    } else {
      set end "[[lindex $served 1] getName]/[lindex $served 2]"
    }
  }

  set end_is_port [expr { [string first / $end] < 0 }]
  set start_is_port [expr { $start ne "" && [string first / $start] < 0 }]
  set end_inst ""
  set end_pin_name ""
  if { !$end_is_port } {
    regexp {^(.*)/([^/]+)$} $end -> end_inst end_pin_name
  }
  set end_master ""
  if { $end_inst ne "" } {
    set db_inst [$block findInst $end_inst]
    if { $db_inst ne "NULL" } {
      set end_master [$db_inst getMaster]
    }
  }

  set launch_arrival ""
  set launch_leaf ""
  if { $start ne "" && !$start_is_port } {
    regexp {^(.*)/[^/]+$} $start -> start_inst
    set launch_arrival [early_clock_arrival $start_inst]
    set launch_leaf [leaf_net $start_inst]
  }
  set capture_arrival ""
  set capture_leaf ""
  if { $end_inst ne "" } {
    set capture_arrival [early_clock_arrival $end_inst]
    set capture_leaf [leaf_net $end_inst]
  }

  if { $end eq "" } {
    set class "unclassed"
    set unit ""
    set group ""
  } elseif { $end_is_port } {
    set class "output port"
    set unit [port_group $end]
    set group $unit
  } elseif { $end_master ne "" && [$end_master isBlock] } {
    set class "SRAM input"
    set unit [unit_of $end_inst]
    set group "[register_group $end_inst] [string map {\[ "" \] ""} [regsub {\[[0-9]+\]$} $end_pin_name ""]]"
  } elseif { $end_pin_name eq "SI" } {
    set class "scan hop"
    set unit [unit_of $end_inst]
    set group [register_group $end]
  } elseif { $end_pin_name in {RESETN SETN} } {
    set class "reset input"
    set unit [expr { $start_is_port ? [port_group $start] : [unit_of $end_inst] }]
    set group [register_group $end]
  } elseif { $start_is_port } {
    set class "input port"
    set unit [port_group $start]
    set group [register_group $end]
  } else {
    set class "register to register"
    set unit [unit_of $end_inst]
    set group [register_group $end]
  }

  set served {}
  foreach entry [served_pins $buffer] {
    if { [lindex $entry 0] eq "port" } {
      lappend served [lindex $entry 1]
    } else {
      lappend served "[[lindex $entry 1] getName]/[lindex $entry 2]"
    }
  }

  dict incr counts $class
  dict lappend endpoints $class $end
  if { $launch_leaf ne "" && $capture_leaf ne "" } {
    dict incr leaf_pairs [list $class [expr { $launch_leaf eq $capture_leaf ? "same" : "other" }]]
  }
  dict incr unit_counts [list $class $unit]
  dict incr group_counts [list $class $group]
  puts $table [join [list $name $class $unit $group $start $end $slack $launch_arrival $capture_arrival \
    $launch_leaf $capture_leaf $timing [join $served ,]] \t]
}
close $table

# SUMMARY
puts [format "hold buffers %d in %s, classed at %s on %s" [llength $buffers] $::env(HOLD_DB) $corner $wires]
foreach class {"input port" "output port" "reset input" "register to register" "scan hop" "SRAM input" "unclassed"} {
  set count [expr { [dict exists $counts $class] ? [dict get $counts $class] : 0 }]
  set ends [expr { $count ? [llength [lsort -unique [dict get $endpoints $class]]] : 0 }]
  set same [expr { [dict exists $leaf_pairs [list $class same]] ? [dict get $leaf_pairs [list $class same]] : 0 }]
  set other [expr { [dict exists $leaf_pairs [list $class other]] ? [dict get $leaf_pairs [list $class other]] : 0 }]
  puts [format "class %-22s %5d buffers on %5d endpoints, launch and capture on one leaf net %5d, on two %5d" \
    $class $count $ends $same $other]
}
puts ""
set rows {}
dict for {key count} $unit_counts {
  lappend rows [list [lindex $key 0] [lindex $key 1] $count]
}
foreach row [lsort -index 0 [lsort -integer -decreasing -index 2 $rows]] {
  puts [format "unit  %-22s %-24s %5d" {*}$row]
}
puts ""
set rows {}
dict for {key count} $group_counts {
  lappend rows [list [lindex $key 0] [lindex $key 1] $count]
}
set shown 0
foreach row [lsort -integer -decreasing -index 2 $rows] {
  puts [format "group %-22s %-60s %5d" {*}$row]
  if { [incr shown] >= 40 } {
    break
  }
}

# A buffer that serves no pin and lies on no path is a fault of the database
# or of this script, and fails the run.
if { [dict exists $counts unclassed] } {
  puts "FAIL  [dict get $counts unclassed] hold buffers serve no pin and lie on no timed path"
  exit 1
}
