source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at about 51 ohm/um, but the tree is routed
# on M4 and above, and its trunks on M5, which has 19.
set_wire_rc -clock -layer M5
