# HOLD IN SHIFT MODE
# The functional constraints take the hold check off the reset pins, and shift
# mode times them as ordinary inputs. Hold is repaired once more here, on the
# global routes, in a session that has read the shift constraints alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

# Only the ends that miss are padded, and by a small margin, because the
# buffers on the reset pins also lengthen their bounded functional paths.
repair_timing -hold -hold_margin 5 -hold_missed_only -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
