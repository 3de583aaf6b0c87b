# TIMING ON THE EXTRACTED WIRES
# The constraints of the routed database name the registers that stood at the
# mean clock arrival on global routes. They are read again here on the
# extracted wires, as the sign-off reads them, so that the port budgets count
# from the mean arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1
}
report_checks -path_delay min -corner fast -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 1
