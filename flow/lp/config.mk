include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# FLOORPLAN
# The low-power revision drops into the first stepping's place, so every pin
# is taken from its routed DEF.
export BASE_PINS_DEF ?= $(PROJECT_DIR)/build/flow/results/6_final.def

# HOLD
# The sign-off of the first full layout read 4.5 ps of hold at FF from the
# west inputs (wt_data to the lane registers), under the 6 ps that the block
# keeps for flat timing at the chip, where global routes had 16.0 ps. A
# margin of 19 still left 4.1 ps, and 22 gives 7.4 ps (run 22).
export HOLD_SLACK_MARGIN = 22

# CLOCK TREE
# The first trial placed one register of an array row band alone in the
# north-west slot. Its gate's copy there, an ICGx1, drove the tree builder's
# BUFx24 root with a 106 ps edge, and the register came 60 ps after the
# others, over the 80 ps skew (run 22). Every register clock gate of this
# level takes the strong size.
export STRONG_GATE_REGISTERS = 0

# Each edge's port registers must be clocked when the first stepping's are.
# The common target of the balance follows the latest cluster, and with the
# macro gates in place it came out 4 ps later at SS than the first stepping's,
# and 10 ps later on csr_clk (run 22). Each cluster is aimed instead at its
# registers' targets, as in the derivative: the level's own estimate in its
# first trial, moved by what its extracted means missed the first stepping's.
# The csr_clk registers hang on the divider's gate, which has no delay buffer
# in the first stepping, and their target is set low enough to keep it so.
# The tree below the gate then came out 5.5 ps earlier at SS than the first
# stepping's, whose tap drives four more clusters, so the tree's first buffer
# is sized to land them at the first stepping's 259.6 ps on global routes.
export CLOCK_TARGETS_TCL = $(LAYOUT_DIR)/lp/cts_arrivals.tcl
export CSR_ROOT_TARGET = 259.6
export CLOCK_ARRIVAL_TARGETS = west 267.8 139.9 north 269.6 143.8 south 271.3 142.3 east 266.4 140.6 \
                               clk 268.3 141.7 csr_clk 250.0 133.0
