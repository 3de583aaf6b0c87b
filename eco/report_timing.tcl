set corner $::env(ECO_CORNER)
set eco_corners [list $corner]
set eco_db $::env(ECO_DB)
set eco_spef $::env(ECO_SPEF)
set eco_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] read_design.tcl]

# SLACK
set mode [file rootname [file tail $::env(ECO_SDC)]]
foreach {side check} {max setup min hold} {
  set worst [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set total [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  puts [format "SLACK %s %s %s wns %.1f tns %.1f worst %.1f" $::env(ECO_MODE) $corner $check \
    [expr {min(0, $worst)}] $total $worst]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(ECO_REPORT).setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 1 > $::env(ECO_REPORT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_REPORT).electrical.rpt
