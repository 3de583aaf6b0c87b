set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set eco_corners [list $corner]
set eco_db $::env(ECO_DB)
set eco_spef $::env(ECO_SPEF)
set eco_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] read_design.tcl]

# WHOLE DESIGN
foreach {side check} {max setup min hold} {
  set worst [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set total [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  puts [format "SLACK %s %s %s wns %.1f tns %.1f worst %.1f" $mode $corner $check [expr {min(0, $worst)}] $total $worst]
}

# SLEW AND LOAD
# Pins over their Liberty or SDC limit, as the sign-off's electrical check
# counts them.
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORT).electrical.rpt
set file [open $::env(ECO_REPORT).electrical.rpt]
set report [read $file]
close $file
set over [lsort -unique [regexp -all -inline -line {^[^ \t]+(?=[ \t].*\(VIOLATED\)$)} $report]]
puts [format "ELECTRICAL %s %s over %d %s" $mode $corner [llength $over] [join [lrange $over 0 5] { }]]

# NEW PATHS
# Every path of the fix ends at a register's D pin that one of its gates
# drives. The gates' output nets come from the table of spares. Pin slack
# comes in the session's unit, ps.
# A base-layer change lists its end pins instead, one a line.
set block [ord::get_db_block]
set ends {}
if { [info exists ::env(ECO_ENDPOINTS)] } {
  set file [open $::env(ECO_ENDPOINTS)]
  foreach pin [split [string trim [read $file]] \n] {
    if { [get_pins -quiet $pin] eq "" } {
      puts "METAL end pin $pin is not in the database"
      exit 1
    }
    lappend ends [list [file tail $pin] $pin]
  }
  close $file
} elseif { ![info exists ::env(METAL_SPARES)] } {
  exit 0
}
set file [open [expr { [info exists ::env(METAL_SPARES)] ? $::env(METAL_SPARES) : "/dev/null" }]]
gets $file
while { [gets $file line] >= 0 } {
  set name [lindex [split $line \t] 0]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    puts "METAL net $name of the fix is not in the database"
    exit 1
  }
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] && [[[$pin getInst] getMaster] isSequential] } {
      lappend ends [list $name [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    }
  }
}
close $file

foreach end $ends {
  lassign $end name pin
  set pin [get_pins $pin]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "PATH %s %s %s setup %.1f hold %.1f" $mode $corner [expr { [info exists ::env(ECO_ENDPOINTS)] ? [lindex $end 1] : $name }] $setup $hold]
}
set pins [get_pins [lmap end $ends { lindex $end 1 }]]
report_checks -path_delay max -to $pins -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(ECO_REPORT).setup.rpt
report_checks -path_delay min -to $pins -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 1 > $::env(ECO_REPORT).hold.rpt
