# GLOBAL-ROUTE FIGURES
# A trial floorplan is judged at the end of global route on its channels'
# vertical edges, the real capacity and the total overflow. The macros are
# read from a DEF written out of the stage's own database, because the placed
# DEF is written only on request and can be left from an earlier floorplan.
# No flow file is a prerequisite, so that the check never starts the flow.
ROUTE_FIGURES_DIR ?= build/route_figures/$(patsubst $(CURDIR)/build/%,%,$(abspath $(FLOW_WORK)))
ROUTE_FIGURES_OUT ?= $(ROUTE_FIGURES_DIR)/figures.txt
ROUTE_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_DEF = $(ROUTE_FIGURES_DIR)/5_1_grt.def
ROUTE_REPORT ?= $(FLOW_WORK)/reports/congestion_post_repair.rpt
ROUTE_LOG ?= $(FLOW_WORK)/logs/5_1_grt.log
ROUTE_TOTAL_BAR ?= 38
ROUTE_PNR = timeout 600 $(PNR_EXE) -no_init -no_splash -threads 4 -exit

.PHONY: route-figures route-figures-negative

# A report newer than the database belongs to a stage that is still running
# or has failed, so the macros in the database may not be the report's.
route-figures:
	@mkdir -p $(ROUTE_FIGURES_DIR)
	@if [ ! -f $(ROUTE_DB) ]; then echo "FAIL  cannot run: no database $(ROUTE_DB)"; exit 2; fi; \
	if [ $(ROUTE_REPORT) -nt $(ROUTE_DB) ]; then \
	  echo "FAIL  cannot run: $(ROUTE_REPORT) is newer than $(ROUTE_DB)"; exit 2; \
	fi; \
	if [ ! $(ROUTE_DEF) -nt $(ROUTE_DB) ]; then \
	  rm -f $(ROUTE_DEF); \
	  printf '%s\n' 'read_db $(ROUTE_DB)' 'write_def $(ROUTE_DEF)' > $(ROUTE_FIGURES_DIR)/write_def.tcl; \
	  $(ROUTE_PNR) $(ROUTE_FIGURES_DIR)/write_def.tcl > $(ROUTE_FIGURES_DIR)/write_def.log 2>&1 || \
	    { echo "FAIL  cannot run: no DEF of $(ROUTE_DB), see $(ROUTE_FIGURES_DIR)/write_def.log"; \
	      rm -f $(ROUTE_DEF); exit 2; }; \
	fi; \
	python3 tools/route_figures.py --def $(ROUTE_DEF) --report $(ROUTE_REPORT) --log $(ROUTE_LOG) \
	  $(MACRO_LEFS:%=--lef %) --total-bar $(ROUTE_TOTAL_BAR) | tee $(ROUTE_FIGURES_OUT); exit $${PIPESTATUS[0]}

# NEGATIVE CASES
# The first stepping's layout, whatever layout the call names, must fail on
# each item: against a total bar of 0 tracks, with a report that gains a
# vertical edge 2 tracks over in the middle of slice 0's channel, and with a
# log whose statement on the real capacity reads otherwise.
ROUTE_NEGATIVE_DIR := build/route_figures/negative
ROUTE_NEGATIVE_WORK := $(CURDIR)/build/flow
ROUTE_NEGATIVE_REPORT := $(ROUTE_NEGATIVE_WORK)/reports/congestion_post_repair.rpt
ROUTE_NEGATIVE_LOG := $(ROUTE_NEGATIVE_WORK)/logs/5_1_grt.log
ROUTE_NEGATIVE_CASES := total-bar channel real-capacity

define route_expect_failure
@$(MAKE) --no-print-directory route-figures FLOW_WORK=$(ROUTE_NEGATIVE_WORK) \
  ROUTE_FIGURES_OUT=$(ROUTE_NEGATIVE_DIR)/$(1).txt $(3) > $(ROUTE_NEGATIVE_DIR)/$(1).out 2>&1; status=$$?; \
line=$$(grep -E '^FAIL  $(2)' $(ROUTE_NEGATIVE_DIR)/$(1).out | head -1); \
if [ $$status -ne 0 ] && [ -n "$$line" ] && ! grep -q '^FAIL  cannot run' $(ROUTE_NEGATIVE_DIR)/$(1).out; then \
  echo "failed as it must: $$line"; \
else echo "NOT CAUGHT, exit $$status, see $(ROUTE_NEGATIVE_DIR)/$(1).out"; exit 1; fi
endef

.PHONY: $(ROUTE_NEGATIVE_CASES:%=route-negative-%)
route-figures-negative:
	@failed=""; \
	for case in $(ROUTE_NEGATIVE_CASES); do \
	  $(MAKE) --no-print-directory route-negative-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "not caught:$$failed"; exit 1; fi

$(ROUTE_NEGATIVE_DIR):
	@mkdir -p $@

route-negative-total-bar: | $(ROUTE_NEGATIVE_DIR)
	$(call route_expect_failure,total_bar,total_overflow .*\(bar 0\)$$,ROUTE_TOTAL_BAR=0)

# The spoiled report keeps the original's time, so that it is not taken for
# a newer stage, and its log records its checksum.
ROUTE_SPOILED_REPORT := $(CURDIR)/$(ROUTE_NEGATIVE_DIR)/channel_congestion.rpt

route-negative-channel: | $(ROUTE_NEGATIVE_DIR)
	@cp $(ROUTE_NEGATIVE_REPORT) $(ROUTE_SPOILED_REPORT)
	@printf '%s\n\t%s\n\t%s\n\t%s\n' 'violation type: Vertical congestion' 'srcs: net:spoiled' \
	  'comment: capacity:10 usage:12 congestion:2' 'bbox = (43.8900, 230.4600) - (44.4600, 231.0300) on Layer -' \
	  >> $(ROUTE_SPOILED_REPORT)
	@touch -r $(ROUTE_NEGATIVE_REPORT) $(ROUTE_SPOILED_REPORT)
	@checksum=$$(sha256sum $(ROUTE_SPOILED_REPORT) | cut -d' ' -f1); \
	perl -pe 's#^wrote \S*/congestion_post_repair\.rpt sha256=\w+#wrote $(ROUTE_SPOILED_REPORT) sha256='$$checksum'#; \
	  s/(adjusted capacity by )(\d+)( tracks)/$$1 . ($$2 + 2) . $$3/e' $(ROUTE_NEGATIVE_LOG) \
	  > $(ROUTE_NEGATIVE_DIR)/channel_5_1_grt.log
	$(call route_expect_failure,channel,channel_overflow  2 tracks .* 1 of 8 channels,\
	  ROUTE_REPORT=$(ROUTE_SPOILED_REPORT) ROUTE_LOG=$(ROUTE_NEGATIVE_DIR)/channel_5_1_grt.log)

route-negative-real-capacity: | $(ROUTE_NEGATIVE_DIR)
	@sed 's/all have free tracks\.$$/2 have no free track./' $(ROUTE_NEGATIVE_LOG) > $(ROUTE_NEGATIVE_DIR)/real_5_1_grt.log
	$(call route_expect_failure,real_capacity,real_capacity  the router states .*no free track,\
	  ROUTE_LOG=$(ROUTE_NEGATIVE_DIR)/real_5_1_grt.log)
