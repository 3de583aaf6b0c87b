set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(MACRO_CLOCKS_CORNER)
set expected_gates 20
set insertion_limit_ps 350
set skew_limit_ps 80

proc cannot_run { message } {
  puts "FAIL  cannot run: $message"
  exit 1
}

# INPUTS
foreach name {MACRO_CLOCKS_DB MACRO_CLOCKS_SDC MACRO_CLOCKS_SPEF} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    cannot_run "no readable file in $name"
  }
}
if { $corner ni {SS FF} } {
  cannot_run "corner $corner is neither SS nor FF"
}

# LIBRARIES, DESIGN AND WIRES
foreach vt {LVT RVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $library
  }
}
if { [catch { read_db $::env(MACRO_CLOCKS_DB) } message] } {
  cannot_run $message
}
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach master [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]] {
  read_liberty $platform/lib/NLDM/$master.lib
}
if { [catch { read_sdc $::env(MACRO_CLOCKS_SDC) } message] } {
  cannot_run $message
}
if { [catch { read_spef $::env(MACRO_CLOCKS_SPEF) } message] } {
  cannot_run $message
}
set_propagated_clock [all_clocks]

# The late arrival at SS and the early one at FF
set arrival_property [expr { $corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise" }]
set slew_property [expr { $corner eq "SS" ? "slew_max_rise" : "slew_min_rise" }]

proc arrival { pin } {
  set value [get_property $pin $::arrival_property]
  if { ![string is double -strict $value] } {
    cannot_run "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# REGISTERS ON CLK
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if { [lsearch -exact $clocks csr_clk] < 0 && [lsearch -exact $clocks clk] >= 0 } {
    lappend register_pins $pin
  }
}
if { [llength $register_pins] == 0 } {
  cannot_run "no register on clk"
}
set sum 0.0
foreach pin $register_pins {
  set sum [expr { $sum + [arrival $pin] }]
}
set register_mean [expr { $sum / [llength $register_pins] }]

# MACRO CLOCK PINS AND THEIR GATES
# Each pin's net is followed back through buffers to the clock gate that
# drives it.
proc driver_of { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return NULL
  }
  foreach other [$net getITerms] {
    if { [$other getIoType] eq "OUTPUT" } {
      return $other
    }
  }
  return NULL
}

set rows {}
set gate_pins {}
set missing {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set pin [get_pins -quiet [$macro getName]/[[$iterm getMTerm] getName]]
    if { [llength $pin] == 0 || [get_property $pin direction] ne "input" || ![get_property $pin is_clock] } {
      continue
    }
    set driver [driver_of $iterm]
    while { $driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      set driver [driver_of [[$driver getInst] findITerm A]]
    }
    if { $driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] } {
      lappend missing [get_full_name $pin]
      lappend rows [list $pin ""]
      continue
    }
    set gate [[$driver getInst] getName]
    lappend gate_pins [get_pins $gate/CLK]
    lappend rows [list $pin $gate]
  }
}

# MACRO DATA PINS
# Worst setup slack at SS and hold slack at FF into each macro's other inputs
proc macro_input_slack { macro } {
  set property [expr { $::corner eq "SS" ? "slack_max" : "slack_min" }]
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $macro] -filter "direction == input"] {
    if { [get_property $pin is_clock] } {
      continue
    }
    set slack [get_property $pin $property]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set check [expr { $corner eq "SS" ? "setup" : "hold" }]
set slack_property [expr { $corner eq "SS" ? "slack_max" : "slack_min" }]
puts [format "%-52s %-56s %8s %6s %6s %10s %11s" "macro clock pin" "gate" "arrival" "slew" "lead" "gate $check" "macro $check"]
set failed 0
set worst_gate 1e9
set worst_macro 1e9
set gated 0
foreach row $rows {
  lassign $row pin gate
  set pin_arrival [arrival $pin]
  set macro_slack [macro_input_slack [sta::sta_to_db_inst [get_property $pin instance]]]
  set worst_macro [expr { min($worst_macro, $macro_slack) }]
  if { $gate eq "" } {
    set gate_text "none"
    set gate_slack "-"
  } else {
    set gate_text [string map {\\ {}} $gate]
    set gate_slack [format %.1f [get_property [get_pins $gate/ENA] $slack_property]]
    set worst_gate [expr { min($worst_gate, $gate_slack) }]
    incr gated
  }
  puts [format "%-52s %-56s %8.1f %6.1f %+6.1f %10s %11.1f" [get_full_name $pin] $gate_text $pin_arrival \
    [get_property $pin $slew_property] [expr { $register_mean - $pin_arrival }] $gate_slack $macro_slack]
}

# INSERTION AND SKEW
# Over every register and macro clock pin of clk, as the clock tree check
# takes them. The gates are cells of the tree, as the register clock gates
# are, and their own clock pins are reported apart.
set sinks [concat $register_pins [lmap row $rows { lindex $row 0 }]]
set latest -1e9
set earliest 1e9
foreach pin $sinks {
  set latest [expr { max($latest, [arrival $pin]) }]
  set earliest [expr { min($earliest, [arrival $pin]) }]
}
set skew [expr { $latest - $earliest }]
puts [format "registers on clk %d, mean arrival %.1f ps; with the macro clock pins %d sinks, latest %.1f ps, skew %.1f ps" \
  [llength $register_pins] $register_mean [llength $sinks] $latest $skew]
if { [llength $gate_pins] } {
  set gate_arrivals [lsort -real [lmap pin $gate_pins { arrival $pin }]]
  puts [format "macro clock gates %d, clock pin arrival %.1f to %.1f ps" [llength $gate_pins] \
    [lindex $gate_arrivals 0] [lindex $gate_arrivals end]]
}

# VERDICT
set problems {}
if { [llength $missing] } {
  lappend problems "[llength $missing] macro clock pins without a gate, first [lindex $missing 0]"
}
if { $gated != $expected_gates } {
  lappend problems "$gated gated macro clock pins, expected $expected_gates"
}
if { $corner eq "SS" && $latest > $insertion_limit_ps } {
  lappend problems [format "insertion %.1f ps over %d" $latest $insertion_limit_ps]
}
if { $skew > $skew_limit_ps } {
  lappend problems [format "skew %.1f ps over %d" $skew $skew_limit_ps]
}
if { $worst_gate < 0 || $worst_macro < 0 } {
  lappend problems [format "negative %s slack, gates %.1f ps, macros %.1f ps" $check $worst_gate $worst_macro]
}
set gate_figure [expr { $gated ? [format "%.1f ps" $worst_gate] : "none" }]
set figure [format "%d gated macro clock pins at %s, skew %.1f ps, worst %s slack %s at the gates and %.1f ps at the macros" \
  $gated $corner $skew $check $gate_figure $worst_macro]
if { [llength $problems] } {
  puts "FAIL  $figure: [join $problems {; }]"
  exit 1
}
puts "PASS  $figure"
