source [file join [file dirname [info script]] .. w256 cts_arrivals.tcl]

# CSR_CLK ROOT
# The csr_clk registers hang on the divider's gate, which has no delay buffer
# in front of it, and a whole buffer would move them 16 ps or more. The first
# buffer of the gate's tree takes instead the size that brings their mean
# nearest the target at SS (CSR_ROOT_TARGET, ps on the balance's wires).
proc after_balance {} {
  set source [lindex [get_property [get_clocks csr_clk] sources] 0]
  set gate [sta::sta_to_db_inst [get_property $source instance]]
  set net [[output_of $gate] getNet]
  set roots {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend roots [$iterm getInst]
    }
  }
  if { [llength $roots] != 1 || ![string match BUF* [[[lindex $roots 0] getMaster] getName]] } {
    utl::error FLW 979 "csr_clk's gate [$gate getName] drives no single tree buffer"
  }
  set root [get_cells [[lindex $roots 0] getName]]
  set registers [cluster_registers $net]
  set best {1e9 {}}
  foreach cell {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
    replace_cell $root $cell
    set error [expr { abs([lindex [mean_arrivals $registers] 0] - $::env(CSR_ROOT_TARGET)) }]
    if { $error < [lindex $best 0] } {
      set best [list $error $cell]
    }
  }
  replace_cell $root [lindex $best 1]
  utl::info FLW 980 [format "csr_clk tree root %s takes %s, %.1f ps from the target at SS" \
    [get_full_name $root] [lindex $best 1] [lindex $best 0]]
}
