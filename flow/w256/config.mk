include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# WIDE WEIGHT MACROS
export WEIGHT_MACRO  = fakeram7_256x256
export WEIGHT_SLICES = 4

# FLOORPLAN
# The first stepping's routed DEF gives every pin its place.
export FOOTPRINT_TCL = $(LAYOUT_DIR)/w256/floorplan.tcl
export BASE_PINS_DEF ?= $(PROJECT_DIR)/build/flow/results/6_final.def
# PIN_EDGE_ON_M5 = 0 leaves the weight macros on the site grid, as the first
# stepping's are, for a trial of their pin access.
export PIN_EDGE_ON_M5 ?= 1

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/w256/release_slices.tcl

# CLOCK TREE
# The csr_clk registers stand behind the divider's gate, and in shift mode
# their inputs from the north pins came out 11 ps under the global-route
# estimate at sign-off (5.2 ps of hold at FF with the base's 16, run 18), so
# the derivative pads hold 3 ps further.
export HOLD_SLACK_MARGIN = 19
