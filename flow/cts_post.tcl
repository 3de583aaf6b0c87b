set here [file dirname [info script]]
if { $::env(CLOCK_TREE) eq "htree" } {
  set balance_begin {}
  set balance_end {
    detailed_placement
    estimate_parasitics -placement
  }
  estimate_parasitics -placement
  source [file join $here cts_htree_balance.tcl]
} else {
  source [file join $here cts_macros_on.tcl]
}

# TIMING REPAIR ON THE TREE
# Port delays follow the mean clock arrival at the registers only once the
# tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold waits for the global routes, on which the tree is evened out first.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
