ifndef CHECKS_MK
CHECKS_MK := $(lastword $(MAKEFILE_LIST))

include tools/simulator.mk

# LEVEL
# The base's checks keep their logs in build/checks and their pending rows
# under bare names. Another level, named by CHECKS_LEVEL (mxu_seq_w256), has a
# folder of its own and its level at the end of each row name, so that a pass
# at one level never takes out another level's row.
CHECKS_LEVEL ?=
CHECKS_SUFFIX := $(if $(CHECKS_LEVEL),_$(CHECKS_LEVEL))
CHECKS_DIR := build/checks$(if $(CHECKS_LEVEL),-$(CHECKS_LEVEL:mxu_seq_%=%))

# A design description other than the base's, judged without its level, would
# write the base's logs and rows, so its checks refuse to run.
CHECKS_REFUSED := $(if $(and $(filter-out design.json,$(DESIGN_JSON)),$(if $(CHECKS_LEVEL),,none)),$(strip \
	$(DESIGN_JSON) judged without CHECKS_LEVEL))
REFUSE = $(if $(CHECKS_REFUSED),echo "FAIL  cannot run: $(CHECKS_REFUSED)"; exit 1;)

FLOW_RESULTS ?= build/flow/results
PENDING ?= signoff/pending
CHECKS := scan four-state-rtl four-state-netlist clocks utilization vt
NEGATIVE_CASES := broken-link stuck-enable undriven-output clock-limit missing-sink wide-core slvt-limit

# LAYOUT VIEWS
# Every check judges the newest layout database, written out here as a
# netlist and a DEF. The newest file wins over the latest stage, because a
# later stage can be left from an earlier run. No flow file is a
# prerequisite, so that no check starts the flow.
stages = $(wildcard $(addprefix $(FLOW_RESULTS)/,$(1)))
newest = $(if $(stages),$(firstword $(shell ls -t $(stages))),$(FLOW_RESULTS)/$(lastword $(1)))
LAYOUT_DB ?= $(call newest,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
LAYOUT_SPEF ?= $(if $(filter %/6_final.odb,$(LAYOUT_DB)),$(wildcard $(LAYOUT_DB:.odb=.spef)))
LAYOUT_VIEWS := $(CHECKS_DIR)/layout
LAYOUT_NETLIST ?= $(LAYOUT_VIEWS)/$(notdir $(LAYOUT_DB:.odb=.v))
LAYOUT_DEF ?= $(LAYOUT_VIEWS)/$(notdir $(LAYOUT_DB:.odb=.def))
CLOCK_SDC ?= constraints/mxu_seq_func.sdc
CLOCK_REPORT = timeout 300 $(PNR_EXE) -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl

layout-views:
	@$(REFUSE) mkdir -p $(LAYOUT_VIEWS)
	@if [ ! -f $(LAYOUT_DB) ]; then \
	  echo "no layout database $(LAYOUT_DB)"; rm -f $(LAYOUT_NETLIST) $(LAYOUT_DEF); \
	elif [ ! $(LAYOUT_NETLIST) -nt $(LAYOUT_DB) ] || [ ! $(LAYOUT_DEF) -nt $(LAYOUT_DB) ]; then \
	  printf '%s\n' 'read_db $(LAYOUT_DB)' 'write_def $(LAYOUT_DEF)' \
	    'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(LAYOUT_NETLIST)' > $(LAYOUT_VIEWS)/write.tcl; \
	  $(PNR_EXE) -no_init -no_splash -exit $(LAYOUT_VIEWS)/write.tcl > $(LAYOUT_VIEWS)/write.log 2>&1 || \
	    { echo "cannot write the views of $(LAYOUT_DB), see $(LAYOUT_VIEWS)/write.log"; \
	      rm -f $(LAYOUT_NETLIST) $(LAYOUT_DEF); }; \
	fi

# CELL MODELS
# The kit models RVT cells only. The LVT and SLVT cells get alias modules.
# The macros are those of the design description.
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
CELL_ALIASES := $(patsubst $(KIT_CELL_DIR)/%,$(CHECKS_DIR)/cells/%,$(KIT_CELL_MODELS))
CELL_MODELS := $(KIT_CELL_MODELS) $(CELL_ALIASES) $(SYNTH_MACROS:%=macros/%.v)
MODEL_ARGS := $(CELL_MODELS:%=--model %)

$(CHECKS_DIR)/cells/%.v: $(KIT_CELL_DIR)/%.v scripts/kit_alias.py
	mkdir -p $(@D)
	python3 scripts/kit_alias.py $< L > $@.tmp
	python3 scripts/kit_alias.py $< SL >> $@.tmp
	mv $@.tmp $@

# PENDING ROWS
# A check that misses keeps one row under its own key in the pending list,
# with the figure from its last verdict line. A pass takes the row out.
define run_check
@$(REFUSE) mkdir -p $(CHECKS_DIR); \
log=$(CHECKS_DIR)/$(1).log; \
$(2) > $$log 2>&1; status=$$?; \
grep -E '^(PASS|FAIL)  |^  ' $$log; \
verdict=$$(grep -E '^(PASS|FAIL)  ' $$log | tail -1); \
if [ $$status -eq 0 ] && [ "$${verdict%%  *}" != PASS ]; then status=1; fi; \
if [ $$status -ne 0 ]; then \
  figure=$${verdict#FAIL  }; \
  if [ "$${verdict%%  *}" != FAIL ]; then figure="cannot run, exit $$status, see $$log"; echo "FAIL  $$figure"; fi; \
fi; \
$(if $(PENDING),if [ -f $(PENDING) ]; then sed -i '/^$(1) /d' $(PENDING); fi; \
  if [ $$status -ne 0 ]; then echo "$(1)  $$figure" >> $(PENDING); fi; \
  if [ -f $(PENDING) ] && [ ! -s $(PENDING) ]; then rm $(PENDING); fi;) \
exit $$status
endef

# Every target of a list runs on one database, and the list fails if any of
# them fails.
define run_all
@$(REFUSE) failed=""; \
for target in $(1); do \
  echo "== $$target"; \
  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(CHECKS_MK) LAYOUT_DB=$(LAYOUT_DB) $$target || \
    failed="$$failed $$target"; \
done; \
if [ -n "$$failed" ]; then echo "$(2):$$failed"; exit 1; fi
endef

.PHONY: layout-views checks checks-negative $(CHECKS:%=check-%) $(NEGATIVE_CASES:%=negative-%)

checks:
	$(call run_all,$(CHECKS:%=check-%),failed)

# SCAN SHIFT
check-scan: $(CELL_ALIASES) layout-views
	$(call run_check,scan_shift$(CHECKS_SUFFIX),python3 scripts/scan_shift.py $(LAYOUT_NETLIST) \
	  --simulator "$(CHECK_SIMULATOR)" $(MODEL_ARGS) --work $(CHECKS_DIR)/scan)

# FOUR-STATE POWER-UP
check-four-state-rtl: $(CELL_ALIASES)
	$(call run_check,four_state_rtl$(CHECKS_SUFFIX),python3 scripts/four_state.py $(DESIGN_JSON) \
	  --simulator "$(CHECK_SIMULATOR)" $(MODEL_ARGS) --work $(CHECKS_DIR)/four_state_rtl)

check-four-state-netlist: $(CELL_ALIASES) layout-views
	$(call run_check,four_state_netlist$(CHECKS_SUFFIX),python3 scripts/four_state.py $(LAYOUT_NETLIST) \
	  --simulator "$(CHECK_SIMULATOR)" $(MODEL_ARGS) --work $(CHECKS_DIR)/four_state_netlist)

# CLOCK TREE
check-clocks:
	$(call run_check,clock_tree$(CHECKS_SUFFIX),CLOCK_DB=$(LAYOUT_DB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(LAYOUT_SPEF) \
	  $(CLOCK_REPORT))

# UTILIZATION
# Planned utilization in percent, set apart for a level laid out in another outline
UTILIZATION_TARGET_PCT ?= 52

check-utilization: layout-views
	$(call run_check,utilization$(CHECKS_SUFFIX),python3 scripts/utilization.py --routed \
	  --target-pct $(UTILIZATION_TARGET_PCT) $(LAYOUT_DEF))

# SLVT SHARE
check-vt: layout-views
	$(call run_check,slvt_share$(CHECKS_SUFFIX),python3 scripts/vt_share.py $(LAYOUT_NETLIST))

# NEGATIVE CASES
# Each check on a spoiled copy of its input must fail, and fail for that
# fault. The copies stay under build/checks/negative, and the pending list is
# left alone.
NEGATIVE_DIR := $(CHECKS_DIR)/negative

define expect_failure
@$(REFUSE) $(3) > $(NEGATIVE_DIR)/$(1).out 2>&1; status=$$?; \
line=$$(grep -E '^FAIL  .*$(2)' $(NEGATIVE_DIR)/$(1).out | head -1); \
if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it must: $$line"; \
else echo "NOT CAUGHT, exit $$status, see $(NEGATIVE_DIR)/$(1).out"; exit 1; fi
endef

checks-negative:
	$(call run_all,$(NEGATIVE_CASES:%=negative-%),not caught)

$(NEGATIVE_DIR):
	mkdir -p $@

# scan input of one flop tied low
negative-broken-link: $(CELL_ALIASES) layout-views | $(NEGATIVE_DIR)
	@sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(LAYOUT_NETLIST) > $(NEGATIVE_DIR)/broken_link.v
	$(call expect_failure,broken_link,undriven net,python3 scripts/scan_shift.py $(NEGATIVE_DIR)/broken_link.v \
	  --simulator "$(CHECK_SIMULATOR)" $(MODEL_ARGS) --work $(NEGATIVE_DIR)/broken_link)

# scan enable of one flop tied low, which leaves the chain intact
negative-stuck-enable: $(CELL_ALIASES) layout-views | $(NEGATIVE_DIR)
	@perl -0pe 's/(SDF\w+\s+\S+\s*\([^;]*?\.SE\()[^)]*\)/$${1}1'"'"'b0)/' $(LAYOUT_NETLIST) \
	  > $(NEGATIVE_DIR)/stuck_enable.v
	$(call expect_failure,stuck_enable,wrong bits out of chain,python3 scripts/scan_shift.py \
	  $(NEGATIVE_DIR)/stuck_enable.v --simulator "$(CHECK_SIMULATOR)" $(MODEL_ARGS) --work $(NEGATIVE_DIR)/stuck_enable)

# ub_wr_valid left undriven
negative-undriven-output: $(CELL_ALIASES) layout-views | $(NEGATIVE_DIR)
	@perl -pe 's/\(ub_wr_valid\)/(ub_wr_valid_undriven)/g' $(LAYOUT_NETLIST) > $(NEGATIVE_DIR)/undriven_output.v
	$(call expect_failure,undriven_output,[1-9][0-9]* unknown control,python3 scripts/four_state.py \
	  $(NEGATIVE_DIR)/undriven_output.v --simulator "$(CHECK_SIMULATOR)" $(MODEL_ARGS) \
	  --work $(NEGATIVE_DIR)/undriven_output)

# skew limit of 5 ps
negative-clock-limit: | $(NEGATIVE_DIR)
	$(call expect_failure,clock_limit,skew [0-9.]* ps .limit 5.,\
	  CLOCK_DB=$(LAYOUT_DB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(LAYOUT_SPEF) CLOCK_SKEW_LIMIT_PS=5 $(CLOCK_REPORT))

# clock pin of one macro disconnected
negative-missing-sink: | $(NEGATIVE_DIR)
	@printf '%s\n' 'read_db $(LAYOUT_DB)' 'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set pin [$$inst findITerm clk]' '  if { [[$$inst getMaster] isBlock] && $$pin ne "NULL" } { break }' '}' \
	  '$$pin disconnect' 'write_db $(NEGATIVE_DIR)/missing_sink.odb' > $(NEGATIVE_DIR)/missing_sink.tcl
	@$(PNR_EXE) -no_init -no_splash -exit $(NEGATIVE_DIR)/missing_sink.tcl > $(NEGATIVE_DIR)/missing_sink.log 2>&1
	$(call expect_failure,missing_sink,reached by no clock,\
	  CLOCK_DB=$(NEGATIVE_DIR)/missing_sink.odb CLOCK_SDC=$(CLOCK_SDC) $(CLOCK_REPORT))

# rows a fifth longer, so the core is a fifth larger
negative-wide-core: layout-views | $(NEGATIVE_DIR)
	@perl -pe 's/^(ROW \S+ \S+ \S+ \S+ \S+ DO )(\d+)/$$1 . int($$2 * 1.2)/e' $(LAYOUT_DEF) > $(NEGATIVE_DIR)/wide_core.def
	$(call expect_failure,wide_core,window,python3 scripts/utilization.py --target-pct $(UTILIZATION_TARGET_PCT) \
	  $(NEGATIVE_DIR)/wide_core.def)

# SLVT limit lowered to 0%
negative-slvt-limit: layout-views | $(NEGATIVE_DIR)
	$(call expect_failure,slvt_limit,limit 0%,python3 scripts/vt_share.py --limit-pct 0 $(LAYOUT_NETLIST))

# FLOORPLAN WINDOWS
# The narrower outline's placed layout held to the first stepping's windows
# must fail on its outline. It reads the DEF of make narrow-flow-place-views
# and never starts the flow.
NARROW_PLACE_DEF ?= build/narrow/flow/results/3_place.def

.PHONY: flow-check-negative-windows
flow-check-negative-windows: | $(NEGATIVE_DIR)
	$(call expect_failure,windows,outline,python3 scripts/check_floorplan.py --def $(NARROW_PLACE_DEF) \
	  --config flow/narrow/config.mk --windows-of flow/config.mk --stage place)
	@grep -E '^FAIL  ' $(NEGATIVE_DIR)/windows.out | sed 's/^/  /'

# WIDE-MACRO DERIVATIVE
# Its own layout, design description and macros, with the derivative's
# variables of the make rules.
.PHONY: checks-mxu_seq_w256 checks-negative-mxu_seq_w256
checks-mxu_seq_w256:
	$(MAKE) --no-print-directory checks $(W256_VARS) CHECKS_LEVEL=mxu_seq_w256

checks-negative-mxu_seq_w256:
	$(MAKE) --no-print-directory checks-negative $(W256_VARS) CHECKS_LEVEL=mxu_seq_w256

endif
