export DESIGN_NAME     = mxu_seq
export DESIGN_NICKNAME = mxu_seq
export PLATFORM        = asap7

LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LAYOUT_DIR)/..)

# LIBRARIES
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform's own list would
# overwrite a plain assignment here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# CONSTRAINTS
export SDC_FILE ?= $(PROJECT_DIR)/constraints/mxu_seq_func.sdc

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

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/layer_rc.tcl
