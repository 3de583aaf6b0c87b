# MACRO CLOCK PINS
# The tree builder would give the SRAM macros a tree of their own, clocked well
# ahead of the registers that they talk to. Their clock pins are taken off the
# clock net here and hung on the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if { [llength $::macro_clock_pins] != 20 } {
  utl::error FLW 950 "found [llength $::macro_clock_pins] macro clock pins on clk, expected 20"
}
utl::info FLW 951 "took [llength $::macro_clock_pins] macro clock pins off clk until the tree is built"
