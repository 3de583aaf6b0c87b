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

# The derivative drops into the first stepping's place, so each edge's port
# registers must be clocked when the first stepping's are. The common target
# that the balance searches for follows the latest cluster of each tree, and
# in run 18 it came out 14 ps earlier at SS than the first stepping's, with
# the port clusters earlier still. Each cluster is aimed instead at the mean
# of its registers' targets (flow/w256/cts_arrivals.tcl): a port register's
# is that of its edge, any other register's that of its clock. A target is
# the late arrival at SS and the early one at FF on the balance's estimated
# wires, in ps: the derivative's own estimate in run 18, moved by what its
# sign-off means missed the first stepping's there.
export CLOCK_TARGETS_TCL = $(LAYOUT_DIR)/w256/cts_arrivals.tcl
export CLOCK_ARRIVAL_TARGETS = west 269.4 148.6 north 270.3 149.1 south 269.0 144.9 east 265.1 145.7 \
                               clk 266.8 144.3 csr_clk 254.7 139.1
