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
