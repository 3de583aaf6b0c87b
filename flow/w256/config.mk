include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# WIDE WEIGHT MACROS
export WEIGHT_MACRO  = fakeram7_256x256
export WEIGHT_SLICES = 4

# FLOORPLAN
# The first stepping's routed DEF gives every pin its place.
export FOOTPRINT_TCL = $(LAYOUT_DIR)/w256/floorplan.tcl
export BASE_PINS_DEF ?= $(PROJECT_DIR)/build/flow/results/6_final.def

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/w256/release_slices.tcl
