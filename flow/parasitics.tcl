source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at about 51 ohm/um, but the tree is routed
# on M4 and above, and its trunks on M5, which has 19.
set_wire_rc -clock -layer M5

# The sign-off extracts every corner with the kit's one set of rules, so the
# estimates are priced by the same rules. The platform's correlated values
# read hold at FF about 5 ps better on global routes than those rules do.
if { [info exists ::env(EXTRACTION_RULES_TCL)] } {
  source $::env(EXTRACTION_RULES_TCL)
}
