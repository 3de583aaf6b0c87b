include $(dir $(lastword $(MAKEFILE_LIST)))../lp/config.mk

# FLOORPLAN
# The low-power revision's netlist in an outline 19.116 um narrower at the
# same height, with the east edge kept in the chip. The west strip, the
# channels and the east strip give up the width, and every pin is carried
# over from the first stepping's routed DEF by its own edge. The channels
# take 12.2 um, since at 11.6 um the mouth of slice 6's channel ran over its
# vertical capacity, and the east strip, 13% filled with cells, gives up the
# difference (run 23).
export DIE_AREA       = 0 0 171.18 285.39
export CORE_AREA      = 1.458 2.16 169.722 283.23
export WIDTH_RETURNED = 19.116
export WEST_STRIP     = 13.0
export CHANNEL_WIDTH  = 12.2
export PINS_TCL       = $(LAYOUT_DIR)/narrow/pins.tcl

# FLOORPLAN CHECK WINDOWS
# The outline, utilization, channels and strips are this level's own, as the
# specification derives them.
export FLOORPLAN_ASPECT         = 1.667
export FLOORPLAN_UTILIZATION    = 53.0 62.0 56.0 62.0
export FLOORPLAN_CHANNEL_UM     = 12.0 12.5
export FLOORPLAN_WEST_STRIP_UM  = 12.0 14.0
export FLOORPLAN_EAST_STRIP_UM  = 17.0 20.0

# CLOCK TREE
# Slice cells that stay in their channels keep the write data wires off the
# channels' mouths, where the first trial ran 96 tracks over at global route.
export DROP_CHANNEL_BLOCKAGES = 1

