set corner $::env(ECO_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES OF ONE CORNER
# The kit has two releases of the fast SIMPLE library; sign-off reads the
# first, as here.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_nldm_211120 INVBUF_%s_nldm_220122 OA_%s_nldm_211120 SEQ_%s_nldm_220123
      SIMPLE_%s_nldm_211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}_$corner].lib*]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN AND CONSTRAINTS
# Port delays count from the mean clock arrival, which the constraints ask for
# as they are read, so the wires are read first. They are read again after the
# constraints, whose loads would otherwise not reach the nets' models.
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(ECO_SPEF)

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
