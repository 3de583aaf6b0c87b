# CLOCK TREE ON GLOBAL ROUTES
# The tree is balanced on placement estimates, and its trunks come out longer
# once they are routed around the macros. It is evened out here on the global
# routes, before any hold buffer is placed against it.
estimate_parasitics -global_routing
report_clock_skew -digits 1
# The H-tree's clusters are balanced again by their delay chains. The
# builder's own evening out aims at the extremes and unbalances the clusters.
if { $::env(CLOCK_TREE) eq "htree" } {
  set balance_begin {
    global_route -start_incremental
  }
  set balance_end {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  source [file join [file dirname [info script]] cts_htree_balance.tcl]
  report_clock_skew -digits 1
} else {
  repair_clock_tree -max_skew 40
}
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Port delays count from the mean register arrival, which the evened tree has
# moved, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_clock_skew -digits 1

# SCAN CHAIN ORDER
# The chains may be ordered again on the finished tree, before any hold buffer
# is placed on a shift hop.
if { $::env(SCAN_REORDER) } {
  global_route -start_incremental
  source [file join [file dirname [info script]] scan_restitch.tcl]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# TIMING REPAIR ON GLOBAL ROUTES
# Setup and hold at both corners, hold into the SRAM macros included.
repair_design_helper
repair_timing_helper

# The scan enable and test mode trees are constant under the functional
# constraints, so their slews go unseen there. Slew and load are repaired once
# more with the case analysis lifted, which also covers drivers that hold
# repair sized down.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# PORT BUFFERS
# Setup repair on the tree may remove an input port's buffer where the port
# feeds one gate, and the sign-off fails a port that meets logic directly. Such
# a port gets a buffer again, beside its pin. A buffer or inverter counts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { !$buffered && [llength [$net getITerms]] > 0 } {
    set box [$bterm getBBox]
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_$name -net_name port_$name \
      -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
    utl::info FLW 995 "port [$bterm getName] had no buffer and gets one"
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CLOCK ARRIVALS
source [file join [file dirname [info script]] report_clock_tree.tcl]
