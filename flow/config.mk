export DESIGN_NAME     = mxu_seq
export DESIGN_NICKNAME = mxu_seq
export PLATFORM        = asap7

LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LAYOUT_DIR)/..)

# LIBRARIES
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export WEIGHT_MACRO  = fakeram_256x128
export WEIGHT_SLICES = 8
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(WEIGHT_MACRO).lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(WEIGHT_MACRO).lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Setup at the slow corner and hold at both. The SRAM macros have a typical
# view only, which both corners read.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/parasitics.tcl

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform's own list would
# overwrite a plain assignment here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# CONSTRAINTS
# The functional SDC reads the core clock period in ps from CLK_PERIOD_PS.
# The ECO revision sets 1110.
export CLK_PERIOD_PS ?= 1150
export SDC_FILE ?= $(PROJECT_DIR)/constraints/mxu_seq_func.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

# FLOORPLAN
# A 3:2 outline, long edges east and west, on whole sites and rows.
export DIE_AREA  = 0 0 190.296 285.39
export CORE_AREA = 1.458 2.16 188.838 283.23
export FOOTPRINT_TCL      = $(LAYOUT_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_swap.tcl
export TAPCELL_TCL        = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL            = $(LAYOUT_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X  = 1.5
export MACRO_ROWS_HALO_Y  = 0.54

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/first_place.tcl
export POST_GLOBAL_PLACE_TCL         = $(LAYOUT_DIR)/release_slices.tcl
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY     = 0.60

# CLOCK TREE
# The planned trunk and H-tree are built by script to the taps, with the
# macros on buffers of their own, 15 ps ahead of the registers. The builder
# makes only the clusters below the taps and the clock gates, and the delay
# chains in front of the clusters are balanced at SS and FF together (runs 11
# and 13). CLOCK_TREE = stock leaves the whole register tree to the builder
# and hangs the macros on it afterwards, MACRO_CLOCK_LEAD (ps) ahead. No stage
# depends on this choice, so a change needs the clock tree stage run again.
export CLOCK_TREE ?= htree
ifeq ($(CLOCK_TREE),htree)
export PRE_CTS_TCL  = $(LAYOUT_DIR)/cts_htree.tcl
else
export PRE_CTS_TCL  = $(LAYOUT_DIR)/cts_macros_off.tcl
endif
export POST_CTS_TCL = $(LAYOUT_DIR)/cts_post.tcl
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L -max_skew 40 -max_sink_slew 55 -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_LEAD ?= 20
# The SRAM macros' Liberty asks 50 ps of hold at every corner. The margin
# comes on top, for the gap between the estimated wires and the sign-off's
# extraction, which reaches 11 ps on a few nets into the macros' data pins
# and on long input nets. With 16 the sign-off reads 8.2 ps of hold at FF on
# the H-tree (run 13), where we keep at least 6 ps.
export HOLD_SLACK_MARGIN ?= 16
# The chains are ordered again on the finished tree, by leaf cluster, before
# hold repair (runs 10 and 12). SCAN_REORDER = 0 keeps the placement order.
export SCAN_REORDER ?= 1

# ROUTING
export FASTROUTE_TCL = $(LAYOUT_DIR)/fastroute.tcl
# The stock repair after global routing is replaced by the hook, which evens
# out the clock tree before it repairs timing.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(LAYOUT_DIR)/grt_post.tcl
export SHIFT_SDC_FILE := $(PROJECT_DIR)/constraints/mxu_seq_shift.sdc
# Slew and load keep a fifth of their limits for detailed routing.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = $(LAYOUT_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_timing.tcl
