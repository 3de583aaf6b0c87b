LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(LAYOUT_ROOT)/tools/synth.mk

SYNTH_NETLIST ?= $(SYNTH_DIR)/mxu_seq.v
FLOW_SDC      ?= constraints/mxu_seq_func.sdc
SHIFT_SDC     ?= constraints/mxu_seq_shift.sdc
FLOW_CONFIG   ?= $(LAYOUT_ROOT)/flow/config.mk
FLOW_WORK     ?= $(LAYOUT_ROOT)/build/flow
FLOW_THREADS  ?= 8
FLOW_RESULTS  := $(FLOW_WORK)/results
FLOW_SCRIPTS  := $(LAYOUT_ROOT)/flow
# A layout of its own names its own scripts and inputs in FLOORPLAN_EXTRA and PLACE_EXTRA.
FLOORPLAN_HOOKS := $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl slices.tcl scan_swap.tcl tapcell.tcl pdn.tcl) $(FLOORPLAN_EXTRA)
PLACE_HOOKS     := $(addprefix $(FLOW_SCRIPTS)/,first_place.tcl slice_cells.tcl scan_stitch.tcl release_slices.tcl parasitics.tcl) \
                   $(LAYOUT_ROOT)/tools/extraction_rules.tcl $(PLACE_EXTRA)
ROUTE_HOOKS     := $(addprefix $(FLOW_SCRIPTS)/,fastroute.tcl grt_post.tcl scan_restitch.tcl cts_htree_balance.tcl report_clock_tree.tcl shift_hold.tcl)
CTS_HOOKS       := $(addprefix $(FLOW_SCRIPTS)/,cts_macros_off.tcl cts_htree.tcl cts_htree_balance.tcl cts_macros_on.tcl cts_post.tcl parasitics.tcl) \
                   $(LAYOUT_ROOT)/tools/net_layers.tcl $(LAYOUT_ROOT)/tools/extraction_rules.tcl
FINAL_HOOKS     := $(addprefix $(FLOW_SCRIPTS)/,layer_rc.tcl final_timing.tcl)
PNR_EXE       ?= /usr/local/bin/laypnr
# The router's own command that keeps chosen nets on a layer range, sourced by
# the clock H-tree script.
export NET_LAYERS_TCL := $(LAYOUT_ROOT)/tools/net_layers.tcl
# The router's own command that prices wire estimates by the extraction rules,
# sourced by the layer parasitics script.
export EXTRACTION_RULES_TCL := $(LAYOUT_ROOT)/tools/extraction_rules.tcl

# STOCK FLOW
# Stages are called by their do- targets, so that this file alone decides
# what is stale; the stock flow would otherwise redo every stage on each call.
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_WORK)/logs \
	REPORTS_DIR=$(FLOW_WORK)/reports \
	OBJECTS_DIR=$(FLOW_WORK)/objects \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	NUM_CORES=$(FLOW_THREADS)

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_CONFIG)
	mkdir -p $(FLOW_RESULTS) $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_HOOKS)
	$(FLOW_MAKE) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(FLOW_MAKE) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_HOOKS)
	$(FLOW_MAKE) do-cts

# Hold is repaired in the functional mode within the stage, then in shift
# mode in a session of its own, which writes the stage's database again.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_HOOKS) $(SHIFT_SDC)
	$(FLOW_MAKE) do-5_1_grt
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS)/shift_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_shift_hold

# Detailed routing with antenna repair, then filler cells.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final DEF and netlist come from the report step, the GDS from the merge
# with the cells' layouts.
$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.gds &: $(FLOW_RESULTS)/5_route.odb $(FINAL_HOOKS)
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds

# PLACED VIEWS
# The placed DEF serves the early sign-off run and the picture, the placed
# netlist the equivalence check.
$(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v &: $(FLOW_RESULTS)/3_place.odb $(FLOW_SCRIPTS)/write_placed.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_placed.tcl RUN_LOG_NAME_STEM=3_write_placed

$(FLOW_WORK)/reports/3_place_timing.rpt: $(FLOW_RESULTS)/3_place.odb $(FLOW_SCRIPTS)/report_place.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	cp $(FLOW_WORK)/logs/3_report_place.log $@

$(FLOW_WORK)/place.png: $(FLOW_RESULTS)/3_place.def $(FLOW_SCRIPTS)/save_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/save_image.tcl RUN_LOG_NAME_STEM=3_image

$(FLOW_WORK)/final.png: $(FLOW_RESULTS)/6_final.def $(FLOW_SCRIPTS)/save_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/save_image.tcl RUN_LOG_NAME_STEM=6_image

$(FLOW_WORK)/clock.png: $(FLOW_RESULTS)/6_final.def $(FLOW_SCRIPTS)/save_clock_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/save_clock_image.tcl RUN_LOG_NAME_STEM=6_clock_image

.PHONY: flow-synth flow-floorplan flow-place flow-place-views flow-place-report flow-place-image flow-cts flow-grt \
	flow-route flow-final flow-final-image flow-clock-image flow-check flow-clean
flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(FLOW_RESULTS)/3_place.odb
flow-place-views: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v
flow-place-report: $(FLOW_WORK)/reports/3_place_timing.rpt
flow-place-image: $(FLOW_WORK)/place.png
flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.gds
flow-final-image: $(FLOW_WORK)/final.png
flow-clock-image: $(FLOW_WORK)/clock.png

flow-check: $(FLOW_RESULTS)/3_place.def
	python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG) --stage place

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/place.png \
	  $(FLOW_WORK)/final.png $(FLOW_WORK)/clock.png

# EQUIVALENCE OF THE PLACED NETLIST
.PHONY: equiv-place
equiv-place: $(FLOW_RESULTS)/3_place.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv EQ_NETLIST=$(FLOW_RESULTS)/3_place.v EQ_NAME=place
