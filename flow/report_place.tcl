source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# TIMING
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# AREA AND FLAVOURS
report_design_area
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set flavour other
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour
  dict incr counts $flavour
}
dict for {flavour count} $counts {
  puts [format "cells %-5s %6d" $flavour $count]
}
