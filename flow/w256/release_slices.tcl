source [file join [file dirname [info script]] .. release_slices.tcl]

# CHANNEL BLOCKAGES
# The soft blockages over the channels are there for the global placer alone.
# Left in, they make each later legalization move displaced slice cells out of
# the channels, which put the write registers of the south slices on another
# branch of the tree than their macros.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
  }
}

# CSR REGISTERS
# The placer drew six status capture registers of u_csr_regs 95 um south,
# next to the weight FIFO's slot registers that they sample. That split
# csr_clk's one tree under its divider gate into three levels and made it
# the latest cluster, 25 ps behind the base's (run 18). Registers of the
# unit that lie more than 30 um from its median go back to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set csr_registers {}
foreach inst [$block getInsts] {
  if { [regexp {^u_csr_(regs|axil)\.} [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    lappend csr_registers $inst
  }
}
set median_x [lindex [lsort -integer [lmap inst $csr_registers { lindex [$inst getLocation] 0 }]] [expr { [llength $csr_registers] / 2 }]]
set median_y [lindex [lsort -integer [lmap inst $csr_registers { lindex [$inst getLocation] 1 }]] [expr { [llength $csr_registers] / 2 }]]
set moved 0
foreach inst $csr_registers {
  lassign [$inst getLocation] x y
  if { abs($x - $median_x) + abs($y - $median_y) > 30 * $dbu } {
    $inst setLocation $median_x $median_y
    incr moved
  }
}
utl::info FLW 950 "moved $moved CSR registers back to the unit's median"

source [file join [file dirname [info script]] spares.tcl]
