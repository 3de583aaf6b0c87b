# HOLD IN SHIFT MODE
# The functional constraints take the hold check off the reset pins, and shift
# mode times them as ordinary inputs. Hold is repaired once more here, on the
# global routes, in a session that has read the shift constraints alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The port delays count from the register nearest the mean clock arrival,
# which can be found only once the wires are estimated. Read before them, the
# constraints count from a register picked on bare pins, about 10 ps ahead of
# the mean at FF, and the ports are padded for it.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

# RESET BRANCHES
# The csr_clk synchronizer is clocked behind the divider's gate, about 30 ps
# after the mean arrival that the reset inputs count from, so its removal
# check needs some 60 ps of padding at FF. On the reset input's trunk that
# padding also delayed the release of the divider's synchronizer, whose
# recovery is bounded by one clk period, and cost it 150 ps at SS. Each
# synchronizer's reset pins get a buffer of their own here, and the trunk is
# kept out of the repair, so that the padding lands on the branch that needs it.
global_route -start_incremental
set block [ord::get_db_block]
set trunk_nets {}
foreach port_name {rst_n csr_aresetn} {
  set net [[$block findBTerm $port_name] getNet]
  while { 1 } {
    lappend trunk_nets [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        lappend loads $iterm
      }
    }
    set inst [[lindex $loads 0] getInst]
    if { [llength $loads] != 1 || ![regexp {^BUF} [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  set synchronizers [dict create]
  foreach iterm $loads {
    if { [[$iterm getMTerm] getName] in {RESETN SETN} } {
      regsub {\.stage_[^.]*$} [[$iterm getInst] getName] "" synchronizer
      dict lappend synchronizers $synchronizer "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict for {synchronizer pins} $synchronizers {
    if { [llength $pins] == [llength $loads] } {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pins] \
      -buffer_name ${synchronizer}_reset -net_name ${synchronizer}_reset
    utl::info FLW 990 "$port_name: reset pins of $synchronizer on a branch of their own"
  }
}
detailed_placement
global_route -end_incremental
set_dont_touch [get_nets $trunk_nets]
estimate_parasitics -global_routing

# Only the ends that miss are padded, to the functional margin. Padding every
# end to it doubled the reset pins' padding and took 40 ps of recovery slack.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose
unset_dont_touch [get_nets $trunk_nets]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
