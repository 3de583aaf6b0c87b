set platform $::env(FLOW_HOME)/platforms/asap7
set insertion_limit_ps [dict create clk 350 csr_clk 420]
set skew_limit_ps 80
if { [info exists ::env(CLOCK_SKEW_LIMIT_PS)] } {
  set skew_limit_ps $::env(CLOCK_SKEW_LIMIT_PS)
}

proc cannot_run { message } {
  puts "FAIL  cannot run: $message"
  exit 1
}

# INPUTS
foreach name {CLOCK_DB CLOCK_SDC} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    cannot_run "no readable file in $name"
  }
}

# LIBRARIES AT SS
# The cells' Liberty goes first, so that its picosecond unit is the session's.
foreach vt {LVT RVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}

# DESIGN
if { [catch { read_db $::env(CLOCK_DB) } message] } {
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

# CONSTRAINTS AND WIRES
if { [catch { read_sdc $::env(CLOCK_SDC) } message] } {
  cannot_run $message
}
source $platform/setRC.tcl
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "estimated wires"
}
set_propagated_clock [all_clocks]

# SINKS
# Every register and macro clock pin must be reached by clk or csr_clk. A pin
# that csr_clk reaches counts under csr_clk alone. The timer counts only the
# read clock of a two-port macro as a register clock, so the clock pins of
# macros are added by their Liberty.
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
set macro_sinks 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
      if { [get_property $pin is_clock] } {
        dict set sink_pins [get_full_name $pin] $pin
        incr macro_sinks
      }
    }
  }
}

set sinks [dict create clk {} csr_clk {}]
set unclocked {}
foreach pin [dict values $sink_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if { [lsearch -exact $clocks csr_clk] >= 0 } {
    dict lappend sinks csr_clk $pin
  } elseif { [lsearch -exact $clocks clk] >= 0 } {
    dict lappend sinks clk $pin
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
set sink_count [dict size $sink_pins]
puts "  sinks: $sink_count, $macro_sinks of them macro clock pins"
if { [llength $unclocked] } {
  puts "FAIL  [llength $unclocked] sinks reached by no clock, first [lindex $unclocked 0]"
  exit 1
}

# TREE
# Before clock tree synthesis every sink hangs on the clock port or on a clock
# gate, so a design with no sink behind a buffer or inverter has no tree.
set behind_buffer 0
foreach pin [concat {*}[dict values $sinks]] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] && [regexp {^(BUF|HB|INV|CKINV)} [get_property [get_property $driver instance] ref_name]] } {
    incr behind_buffer
  }
}
puts "  sinks behind a buffer or inverter: $behind_buffer of $sink_count"
if { $behind_buffer == 0 } {
  puts "FAIL  no clock tree in [file tail $::env(CLOCK_DB)]"
  exit 1
}

# INSERTION AND SKEW AT SS
# Late arrivals with the constraints' derates, from the clk port's edge.
set failed 0
set figures {}
foreach clock {clk csr_clk} {
  set count [llength [dict get $sinks $clock]]
  if { $count == 0 } {
    cannot_run "no sinks on $clock"
  }
  set latest -1e9
  set earliest 1e9
  foreach pin [dict get $sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      cannot_run "no clock arrival at [get_full_name $pin]"
    }
    if { $arrival > $latest } {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if { $arrival < $earliest } {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr { $latest - $earliest }]
  set limit [dict get $insertion_limit_ps $clock]
  set state [expr { $latest <= $limit && $skew <= $skew_limit_ps ? "PASS" : "FAIL" }]
  puts [format "%s  %-7s %5d sinks, insertion %.1f ps (limit %d), skew %.1f ps (limit %d)" \
    $state $clock $count $latest $limit $skew $skew_limit_ps]
  puts "  latest $latest_pin"
  puts "  earliest $earliest_pin"
  if { $state eq "FAIL" } {
    set failed 1
  }
  lappend figures [format "%s insertion %.0f ps, skew %.0f ps" $clock $latest $skew]
}
puts "[expr { $failed ? "FAIL" : "PASS" }]  at SS in [file tail $::env(CLOCK_DB)], $wires: [join $figures {; }]"
exit $failed
