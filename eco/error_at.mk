# BASE-LAYER REVISION 2 OF THE DERIVATIVE: ERROR_AT REGISTER
# Its RTL is a copy of the derivative's with the metal fix's patch and then
# eco/error_at.patch applied, made as the metal fix's copy is.
B2_DIR := build/w256_b2
ERROR_AT_PATCH := eco/error_at.patch
B2_RTL := $(REVISION_SOURCES:%=$(B2_DIR)/%)

$(B2_RTL) &: $(REVISION_PATCH) $(ERROR_AT_PATCH) $(REVISION_SOURCES) revision-always
	$(call patched_copy,$(B2_DIR),$(REVISION_PATCH) $(ERROR_AT_PATCH))

B2_VARS := DESIGN_JSON=design_w256_b2.json SYNTH_DIR=$(B2_DIR)/synth BENCH_DIR=$(B2_DIR)/bench \
	CHECKS_LEVEL=mxu_seq_w256_b2 EQ_NAME=w256_b2-synth

.PHONY: b2-rtl b2-synth b2-equiv b2-bench b2-error-at-bench b2-error-at-netlists error-at-bench error-at-netlists

b2-rtl: $(B2_RTL)

b2-synth b2-equiv b2-bench: b2-%: b2-rtl
	$(MAKE) --no-print-directory $* $(B2_VARS)

# ERROR_AT BENCH
# The register's own bench, run as the REVISION bench is: on the revision-2
# RTL and, read as they are, on its synthesized and final netlists. A missing
# netlist fails.
ERROR_AT_FINAL_NETLIST ?= $(B2_DIR)/results/6_final.v
ERROR_AT_NETLISTS ?= $(B2_DIR)/synth/mxu_seq.v $(ERROR_AT_FINAL_NETLIST)
ERROR_AT_BENCH = python3 scripts/revision_bench.py --bench tests/error_at/error_at_tb.sv --top error_at_tb \
	--register ERROR_AT --simulator "$(CHECK_SIMULATOR)" $(MODEL_ARGS)

b2-error-at-bench b2-error-at-netlists: b2-rtl
	$(MAKE) --no-print-directory error-at-$(@:b2-error-at-%=%) $(B2_VARS)

error-at-bench: $(CELL_ALIASES)
	$(call run_check,error_at_rtl$(CHECKS_SUFFIX),$(ERROR_AT_BENCH) --work $(CHECKS_DIR)/error_at_rtl \
	  $(DESIGN_JSON))

error-at-netlists: $(CELL_ALIASES)
	$(call run_check,error_at_netlists$(CHECKS_SUFFIX),$(ERROR_AT_BENCH) --work $(CHECKS_DIR)/error_at_netlists \
	  $(ERROR_AT_NETLISTS))

# BASE-LAYER ECO ON THE METAL FIX'S ROUTED DATABASE
# The new register's fan-in cone is copied from the resynthesized netlist
# into the metal fix's database, with its clock gate, scan stitching, read
# and write decode, the REVISION straps and three more spare groups, on free
# sites near the CSR registers. The changed nets are then routed alone, as
# for the metal fix, and spliced into the patched DEF.
B2_START        ?= build/w256_m1/results/6_final.odb
B2_START_DEF    ?= $(B2_START:.odb=.def)
B2_START_GDS    ?= $(B2_START:.odb=.gds)
B2_THREADS      ?= 8
# How far (um) from the CSR registers' box the new cells may stand, how many
# sites they keep from the existing cells, and how many of a row's M2 tracks
# may carry a held wire over a new cell.
B2_REACH        ?= 30
B2_HALO         ?= 1
B2_M2_TRACKS    ?= 1
# The gate stands beside its leaf's buffer (1) or among its flops (0), and
# B2_MOVED_SINKS CSR registers move onto its leaf, the knob for the port
# registers' arrival (6 moved gave +5.2 ps at FF against +4.9 with none).
B2_GATE_AT_LEAF ?= 1
B2_MOVED_SINKS  ?= 0
# Places (um) of the new spare groups, west to east along the north strip.
B2_SPARE_PLACES ?= 62 280 102 280 142 280
B2_WORK         := $(B2_DIR)/eco
B2_RESULTS      := $(B2_DIR)/results
B2_STAGING      := $(B2_DIR)/staging
B2_SYNTH        := $(B2_DIR)/synth/mxu_seq.v
B2_REGISTERS    := 'u_csr_regs.error_at_q[*' u_csr_regs.u_error_at_gate.u_icg
B2_HOLD_PS      := 6

.PHONY: error-at-eco error-at-timing error-at-masks error-at-except error-at-negative error-at-clean b2-synth-netlist

error-at-eco: $(B2_RESULTS)/6_final.gds $(B2_RESULTS)/6_final.odb $(B2_RESULTS)/6_final.spef $(B2_DIR)/timing.txt \
    $(B2_DIR)/mask_layers.txt
	@grep -h "^B2 \(cone\|registers\|clock gate\|chain \|spare\|removed\|cells\)" $(B2_WORK)/cells.log | sed 's/^B2 /  /'
	@grep -h "^METAL" $(B2_WORK)/route.log | sed 's/^METAL /  /'
	@echo "wires of the changed nets"; sed 's/^/  /' $(B2_DIR)/wires.txt
	@$(MAKE) --no-print-directory error-at-timing error-at-masks

# CONE
# The netlist is resynthesized when the patched RTL changes, and the cone is
# replaced only when its content does.
b2-synth-netlist: b2-rtl
	@$(MAKE) --no-print-directory b2-synth $(B2_VARS) > /dev/null

$(B2_WORK)/cone.tcl: b2-synth-netlist eco/cone.py
	@mkdir -p $(B2_WORK)
	@python3 eco/cone.py $(B2_SYNTH) $(B2_REGISTERS:%=--register %) --input D --input ENA --tcl $@.tmp > $(B2_WORK)/cone.log
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# CELLS
B2_CELL_FILES := patched.def patched.odb nets.txt added.tsv removed.txt scan.tsv spare_groups.tsv clock.txt \
	endpoints.txt dont_touch.txt guard_nets.txt guard_box.txt

$(B2_WORK)/cells.stamp: $(B2_START) $(B2_WORK)/cone.tcl eco/error_at_cells.tcl
	rm -rf $(B2_STAGING)
	mkdir -p $(B2_WORK) $(B2_STAGING)
	B2_START=$(B2_START) B2_CONE=$(B2_WORK)/cone.tcl B2_OUT=$(B2_STAGING) B2_REACH=$(B2_REACH) B2_HALO=$(B2_HALO) \
	  B2_M2_TRACKS=$(B2_M2_TRACKS) B2_MOVED_SINKS=$(B2_MOVED_SINKS) B2_GATE_AT_LEAF=$(B2_GATE_AT_LEAF) B2_REUSE=1 B2_SPARE_PLACES="$(B2_SPARE_PLACES)" \
	  $(PNR_EXE) -no_init -no_splash -threads $(B2_THREADS) -exit eco/error_at_cells.tcl > $(B2_WORK)/cells.log 2>&1 || \
	  { grep "^B2" $(B2_WORK)/cells.log | tail -5; tail -5 $(B2_WORK)/cells.log; exit 1; }
	grep "^B2 cells added" $(B2_WORK)/cells.log
	$(call metal_update,$(B2_STAGING),$(B2_CELL_FILES),$(B2_WORK))
	touch $@

$(B2_CELL_FILES:%=$(B2_WORK)/%): $(B2_WORK)/cells.stamp
	$(metal_stamped)

# ROUTING OF THE CHANGED NETS
# The tracks beside the port registers' clock wires in the region stay free
# on M3 and above, where the clock nets run.
B2_GUARD_LAYERS ?= M3 M4 M5 M6 M7

$(B2_WORK)/route.stamp: $(B2_WORK)/patched.def $(B2_WORK)/nets.txt $(B2_WORK)/guard_nets.txt $(B2_WORK)/guard_box.txt \
    eco/metal_route.tcl flow/fastroute.tcl
	rm -rf $(B2_STAGING)
	mkdir -p $(B2_STAGING)
	METAL_LEFS="$(METAL_LEFS)" METAL_DEF=$(B2_WORK)/patched.def METAL_NETS=$(B2_WORK)/nets.txt \
	  METAL_GUARD_NETS=$(B2_WORK)/guard_nets.txt METAL_GUARD_BOX="$$(cat $(B2_WORK)/guard_box.txt)" \
	  METAL_GUARD_LAYERS="$(B2_GUARD_LAYERS)" \
	  METAL_OUT=$(B2_STAGING) $(METAL_ROUTE_ENV) $(PNR_EXE) -no_init -no_splash -threads $(B2_THREADS) -exit \
	  eco/metal_route.tcl > $(B2_WORK)/route.log 2>&1 || { tail -20 $(B2_WORK)/route.log; exit 1; }
	grep "^METAL" $(B2_WORK)/route.log
	mv -f $(B2_STAGING)/*.rpt $(B2_WORK)/
	$(call metal_update,$(B2_STAGING),route.def,$(B2_WORK))
	touch $@

$(B2_WORK)/route.def: $(B2_WORK)/route.stamp
	$(metal_stamped)

# SPLICE
# Cells are left to the sign-off's frozen check; every net outside the list
# must keep its wires byte for byte.
$(B2_WORK)/splice.stamp: $(B2_WORK)/patched.def $(B2_WORK)/route.def $(B2_WORK)/nets.txt eco/metal_splice.py
	rm -rf $(B2_STAGING)
	mkdir -p $(B2_STAGING) $(B2_RESULTS)
	python3 eco/metal_splice.py splice $(B2_WORK)/patched.def $(B2_WORK)/route.def $(B2_WORK)/nets.txt \
	  $(B2_STAGING)/6_final.def
	python3 eco/metal_splice.py compare --cells-changed $(B2_START_DEF) $(B2_STAGING)/6_final.def $(B2_WORK)/nets.txt \
	  > $(B2_STAGING)/wires.txt || { cat $(B2_STAGING)/wires.txt; exit 1; }
	tail -1 $(B2_STAGING)/wires.txt
	mv -f $(B2_STAGING)/wires.txt $(B2_DIR)/wires.txt
	$(call metal_update,$(B2_STAGING),6_final.def,$(B2_RESULTS))
	touch $@

$(B2_RESULTS)/6_final.def $(B2_DIR)/wires.txt: $(B2_WORK)/splice.stamp
	$(metal_stamped)

# FINAL DATABASE AND NETLIST
$(B2_WORK)/final.stamp: $(B2_RESULTS)/6_final.def $(B2_WORK)/dont_touch.txt eco/metal_final.tcl
	rm -rf $(B2_STAGING)
	mkdir -p $(B2_STAGING)
	METAL_LEFS="$(METAL_LEFS)" METAL_DEF=$(B2_RESULTS)/6_final.def METAL_DONT_TOUCH=$(B2_WORK)/dont_touch.txt \
	  METAL_OUT=$(B2_STAGING) $(PNR_EXE) -no_init -no_splash -threads $(B2_THREADS) -exit eco/metal_final.tcl \
	  > $(B2_WORK)/final.log 2>&1 || { tail -20 $(B2_WORK)/final.log; exit 1; }
	$(call metal_update,$(B2_STAGING),6_final.odb 6_final.v,$(B2_RESULTS))
	touch $@

$(B2_RESULTS)/6_final.odb $(B2_RESULTS)/6_final.v: $(B2_WORK)/final.stamp
	$(metal_stamped)

$(eval $(call metal_extract,$(B2_RESULTS)/6_final.def,$(B2_RESULTS)/6_final.spef))

# GDS AND PICTURE
B2_FLOW_WORK := $(B2_DIR)/flow
B2_FLOW_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/w256/config.mk WORK_HOME=$(abspath $(B2_FLOW_WORK)) \
	RESULTS_DIR=$(abspath $(B2_RESULTS)) LOG_DIR=$(abspath $(B2_FLOW_WORK))/logs \
	REPORTS_DIR=$(abspath $(B2_FLOW_WORK))/reports OBJECTS_DIR=$(abspath $(B2_FLOW_WORK))/objects NUM_CORES=$(B2_THREADS)

$(B2_RESULTS)/6_final.gds: $(B2_RESULTS)/6_final.def
	mkdir -p $(B2_FLOW_WORK)/logs $(B2_FLOW_WORK)/reports $(B2_FLOW_WORK)/objects
	$(B2_FLOW_MAKE) do-gds > $(B2_WORK)/gds.log 2>&1 || { tail -20 $(B2_WORK)/gds.log; exit 1; }
	test $@ -nt $<

$(B2_DIR)/final.png: $(B2_RESULTS)/6_final.def flow/save_image.tcl
	mkdir -p $(B2_FLOW_WORK)/logs $(B2_FLOW_WORK)/reports $(B2_FLOW_WORK)/objects
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	  $(B2_FLOW_MAKE) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/save_image.tcl) RUN_LOG_NAME_STEM=6_image > $(B2_WORK)/image.log 2>&1 || \
	  { tail -20 $(B2_WORK)/image.log; exit 1; }

# TIMING
# The whole design's worst slack in both modes at SS and FF, and every path
# that ends at a pin of a changed net: setup at SS must be met and hold at FF
# must keep B2_HOLD_PS.
$(B2_DIR)/timing.txt: $(B2_RESULTS)/6_final.odb $(B2_RESULTS)/6_final.spef $(B2_WORK)/endpoints.txt \
    eco/metal_timing.tcl eco/read_design.tcl constraints/mxu_seq_func.sdc constraints/mxu_seq_shift.sdc
	mkdir -p $(B2_DIR)/timing
	for corner in $(METAL_CORNERS); do \
	  for mode in $(METAL_MODES); do \
	    CLK_PERIOD_PS=$(METAL_PERIOD_PS) ECO_MACROS="$(METAL_MACROS)" ECO_DB=$(B2_RESULTS)/6_final.odb \
	      ECO_SPEF=$(B2_RESULTS)/6_final.spef ECO_SDC=constraints/mxu_seq_$$mode.sdc ECO_MODE=$$mode \
	      ECO_CORNER=$$corner ECO_ENDPOINTS=$(B2_WORK)/endpoints.txt ECO_REPORT=$(B2_DIR)/timing/$${mode}_$$corner \
	      $(PNR_EXE) -no_init -no_splash -threads 2 -exit eco/metal_timing.tcl \
	      > $(B2_DIR)/timing/$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	ends=$$(grep -c . $(B2_WORK)/endpoints.txt); \
	for corner in $(METAL_CORNERS); do \
	  for mode in $(METAL_MODES); do \
	    grep -c "^SLACK $$mode $$corner" $(B2_DIR)/timing/$${mode}_$$corner.log | grep -qx 2 || \
	      { echo "no slack from $(B2_DIR)/timing/$${mode}_$$corner.log"; exit 1; }; \
	    grep -c "^PATH $$mode $$corner" $(B2_DIR)/timing/$${mode}_$$corner.log | grep -qx $$ends || \
	      { echo "not $$ends paths of the change in $(B2_DIR)/timing/$${mode}_$$corner.log"; exit 1; }; \
	  done; \
	done
	cat $(B2_DIR)/timing/*.log | grep -E "^(SLACK|PATH|ELECTRICAL)" | sort -k1,1r -k2,2 -k3,3r > $@.tmp
	mv $@.tmp $@

B2_TIMING ?= $(B2_DIR)/timing.txt

error-at-timing: $(B2_TIMING) $(METAL_DIR)/timing.txt
	@echo "whole design, worst slack in ps: start (metal fix), revision 2"
	@join <(grep "^SLACK" $(METAL_DIR)/timing.txt | awk '{print $$2 "_" $$3 "_" $$4, $$NF}' | sort) \
	  <(grep "^SLACK" $< | awk '{print $$2 "_" $$3 "_" $$4, $$NF}' | sort) | tr _ ' ' | column -t | sed 's/^/  /'
	@grep "^ELECTRICAL" $< | sed 's/^/  /'
	@awk -v hold=$(B2_HOLD_PS) '$$1 == "PATH" { ends++; key = $$2; \
	    if ($$3 == "SS" && (!(key in setup) || $$6 < setup[key])) setup[key] = $$6; \
	    if ($$3 == "FF" && (!(key in early) || $$8 < early[key])) early[key] = $$8; \
	    if ($$3 == "SS" && $$6 < 0) { print "FAIL  setup " $$2 " SS " $$4 " " $$6 " ps"; failed = 1 } \
	    if ($$3 == "FF" && $$8 < hold) { print "FAIL  hold " $$2 " FF " $$4 " " $$8 " ps"; failed = 1 } } \
	  $$1 == "ELECTRICAL" && $$5 > 0 { print "FAIL  " $$0; failed = 1 } \
	  END { for (key in setup) printf "  paths of the change, %s: worst setup at SS %.1f ps, worst hold at FF %.1f ps\n", \
	      key, setup[key], early[key]; \
	    if (!ends) { print "FAIL  no paths of the change"; exit 1 } \
	    if (failed) exit 1; print "PASS  every path of the change meets setup at SS and keeps " hold " ps of hold at FF" }' $<

# MASKS
# The GDS layers on which revision 2 differs from the metal fix.
$(B2_DIR)/mask_layers.txt: $(B2_START_GDS) $(B2_RESULTS)/6_final.gds scripts/mask_layers.py
	$(KLAYOUT_PYTHON) scripts/mask_layers.py $(B2_START_GDS) $(B2_RESULTS)/6_final.gds --top mxu_seq \
	  --names $(ECO_LAYER_NAMES) > $@.tmp
	mv $@.tmp $@

error-at-masks: $(B2_DIR)/mask_layers.txt
	@cat $<

# FROZEN CHECK'S LIST
# The new and removed cells and the changed nets, as the sign-off
# configuration names them under [frozen].
error-at-except: $(B2_WORK)/nets.txt $(B2_WORK)/added.tsv $(B2_WORK)/removed.txt
	@echo "cells: $$(awk -F '\t' 'NR > 1 { print $$1 }' $(B2_WORK)/added.tsv | wc -l) added, $$(grep -c . $(B2_WORK)/removed.txt) removed"
	@echo "except = [$$( { awk -F '\t' 'NR > 1 { print $$1 }' $(B2_WORK)/added.tsv; cat $(B2_WORK)/removed.txt \
	  $(B2_WORK)/nets.txt; } | sed 's/\\//g; s/.*/"&"/' | paste -sd, | sed 's/,/, /g')]"

# NEGATIVE CASES
# Each stop of the ECO must stop it, as for the metal fix: a router
# violation under the first new cell, a listed net left without wires, a net
# outside the list moved; and the timing gate must fail on a path of the
# change with 5 ps of hold at FF.
B2_NEGATIVE := $(B2_DIR)/negative

error-at-negative: $(B2_WORK)/route.def $(B2_RESULTS)/6_final.def $(B2_DIR)/timing.txt
	$(call route_negative,$(B2_WORK),$(B2_WORK)/added.tsv,$(B2_RESULTS)/6_final.def,$(B2_START_DEF),$(B2_NEGATIVE),--cells-changed,3,4)
	@awk '!done && $$1 == "PATH" && $$3 == "FF" { $$8 = "5.0"; done = 1 } { print }' $(B2_DIR)/timing.txt \
	  > $(B2_NEGATIVE)/timing.txt
	@$(MAKE) --no-print-directory error-at-timing B2_TIMING=$(B2_NEGATIVE)/timing.txt > $(B2_NEGATIVE)/timing.out 2>&1; \
	  status=$$?; line=$$(grep "^FAIL  hold .* 5.0 ps" $(B2_NEGATIVE)/timing.out); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it must: $$line"; \
	  else echo "NOT CAUGHT, exit $$status, see $(B2_NEGATIVE)/timing.out"; exit 1; fi

error-at-clean:
	rm -rf $(B2_WORK) $(B2_RESULTS) $(B2_STAGING) $(B2_FLOW_WORK) $(B2_DIR)/timing $(B2_DIR)/wires.txt \
	  $(B2_DIR)/timing.txt $(B2_DIR)/mask_layers.txt

# DRC WINDOWS OVER THE CHANGE
# The sign-off's deck draws 116 of the die's windows a run; this lists those
# of a run (B2_DRC_RUN, its drc folder) that lie over the CSR region of the
# change, and fails when none does.
B2_DRC_RUN  ?= build/signoff/full-w256_b2
B2_DRC_AREA ?= 52 244 153 285.4

.PHONY: error-at-drc-windows
error-at-drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(B2_DRC_RUN)/drc $(B2_DRC_AREA)
