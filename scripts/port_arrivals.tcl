set platform $::env(FLOW_HOME)/platforms/asap7

proc cannot_run { message } {
  puts "FAIL  cannot run: $message"
  exit 1
}

# INPUTS
foreach name {ARRIVAL_DB ARRIVAL_SDC} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    cannot_run "no readable file in $name"
  }
}
set corner [expr { [info exists ::env(ARRIVAL_CORNER)] ? $::env(ARRIVAL_CORNER) : "" }]
if { [lsearch -exact {SS TT FF} $corner] < 0 } {
  cannot_run "ARRIVAL_CORNER is '$corner', not SS, TT or FF"
}
# A routed database is read with its extracted wires. Estimated wires are
# taken only when ARRIVAL_SPEF is set to "estimate", for a trial before
# detailed routing.
set spef [expr { [info exists ::env(ARRIVAL_SPEF)] ? $::env(ARRIVAL_SPEF) : "" }]
if { $spef eq "" } {
  set spef [file rootname $::env(ARRIVAL_DB)].spef
}
if { $spef ne "estimate" && ![file readable $spef] } {
  cannot_run "no readable parasitics $spef"
}

# LIBRARIES AT THE CORNER
# The cells' Liberty goes first, so that its picosecond unit is the
# session's. The families and dates are those of the kit's own corner lists.
foreach vt {LVT RVT SLVT} {
  foreach {family suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set library $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$suffix
    if { ![file readable $library] } {
      cannot_run "no Liberty $library"
    }
    read_liberty $library
  }
}

# DESIGN
if { [catch { read_db $::env(ARRIVAL_DB) } message] } {
  cannot_run $message
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  cannot_run "no block in $::env(ARRIVAL_DB)"
}

# MACRO LIBRARIES
# The SRAM macros have a typical view only, which every corner reads.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  if { [catch { read_liberty $platform/lib/NLDM/$macro.lib } message] } {
    cannot_run $message
  }
}

# CONSTRAINTS AND WIRES
# Estimates are priced as the flow prices them where ARRIVAL_RC_TCL names its
# layer settings.
if { [catch { read_sdc $::env(ARRIVAL_SDC) } message] } {
  cannot_run $message
}
if { $spef eq "estimate" && [info exists ::env(ARRIVAL_RC_TCL)] && $::env(ARRIVAL_RC_TCL) ne "" } {
  source $::env(ARRIVAL_RC_TCL)
} else {
  source $platform/setRC.tcl
}
if { $spef eq "estimate" } {
  set wires "estimated wires (global routes)"
  if { [catch { estimate_parasitics -global_routing }] } {
    estimate_parasitics -placement
    set wires "estimated wires (placement)"
  }
} else {
  if { [catch { read_spef $spef } message] } {
    cannot_run $message
  }
  set wires "extracted wires"
}
set_propagated_clock [all_clocks]

# EDGES
# Each signal port belongs to the edge of its prefix. Scan and reset ports
# are left out, because they reach every chain or only the synchronizers.
proc port_edge { name } {
  if { [regexp {^(scan_|rst_n$|csr_aresetn$)} $name] } {
    return ""
  }
  if { $name eq "csr_clk_phase" } {
    return north
  }
  foreach {prefix edge} {wt_ west inst_ north csr_ north ub_ south arr_ east} {
    if { [string match $prefix* $name] } {
      return $edge
    }
  }
  return "?"
}

# PORT REGISTERS
# Registers that an input reaches, or that drive an output, through logic
# alone. A register belongs to the edge of every port that it meets.
set members [dict create]
set port_count 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set edge [port_edge $name]
  if { $edge eq "" } {
    continue
  }
  if { $edge eq "?" } {
    cannot_run "port $name is on no edge"
  }
  incr port_count
  if { [get_property $port direction] eq "input" } {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $cells {
    if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      dict set members $edge [get_full_name $pin] 1
    }
  }
}
if { $port_count == 0 } {
  cannot_run "no signal ports in [file tail $::env(ARRIVAL_DB)]"
}

# Clock of a register, and its arrival midway between the early and the late
# one, as the port budgets count it
proc pin_clock { pin } {
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if { [lsearch -exact $clocks csr_clk] >= 0 } {
    return csr_clk
  }
  if { [lsearch -exact $clocks clk] >= 0 } {
    return clk
  }
  return ""
}
proc pin_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    cannot_run "no clock arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2 }]
}

# MEANS
# One row for each edge and clock, then the mean over every register of
# each clock for reference.
set rows [dict create]
dict for {edge pins} $members {
  foreach name [dict keys $pins] {
    set pin [get_pins $name]
    set clock [pin_clock $pin]
    if { $clock eq "" } {
      cannot_run "port register $name is reached by no clock"
    }
    dict lappend rows [list $edge $clock] [pin_arrival $pin]
  }
}
foreach pin [all_registers -clock_pins] {
  if { [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock] } {
    continue
  }
  set clock [pin_clock $pin]
  if { $clock ne "" } {
    dict lappend rows [list all $clock] [pin_arrival $pin]
  }
}
foreach edge {west north south east} {
  if { ![dict exists $rows [list $edge clk]] } {
    cannot_run "no clk port registers on the $edge edge"
  }
}

puts "ARRIVALS $::env(ARRIVAL_DB) at $corner, $wires, $port_count ports"
puts [format "%-6s %-6s %-8s %9s %10s %10s %10s" corner edge clock registers mean_ps min_ps max_ps]
foreach edge {west north south east all} {
  foreach clock {clk csr_clk} {
    if { ![dict exists $rows [list $edge $clock]] } {
      continue
    }
    set values [lsort -real [dict get $rows [list $edge $clock]]]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts [format "%-6s %-6s %-8s %9d %10.1f %10.1f %10.1f" $corner $edge $clock [llength $values] $mean \
      [lindex $values 0] [lindex $values end]]
  }
}
