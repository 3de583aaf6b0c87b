# Josselin-SEQ build and checks. `make ci` is what continuous integration runs.

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Python with KLayout's module, for the scripts that read GDS: the machine's
# PYTHON_EXE where it is set, else python3.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

include tools/tools.mk
include tools/gated_equiv.mk
include model/model.mk
include scripts/checks.mk
include eco/eco.mk
include eco/revision.mk
include eco/metal_fix.mk
include eco/error_at.mk
include scripts/arrivals.mk
include scripts/macro_clocks.mk
include scripts/gate_edges.mk
include scripts/pin_compare.mk
include tools/route_figures.mk
include handoff/handoff.mk
include handoff/views_check.mk

KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL := $(shell jq -r '.files[]' $(DESIGN_JSON))
BENCH := $(shell jq -r '.bench.files[]' $(DESIGN_JSON))
BENCH_TESTS := $(shell jq -r '.bench.plusargs[]' $(DESIGN_JSON) | sed 's/+test=//')
PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON))

.PHONY: help lint bench cases model-test signoff-ci early ci signoff signoff-base release place-checks

help:
	@echo "make lint | bench | cases | model-test | model | synth | flow-place | equiv | early | flow-check | ci | signoff"
	@echo "make eco-LEVEL | eco-checks-LEVEL | handoff | signoff-base | signoff-LEVEL | release"
	@echo "make w256-TARGET | checks-mxu_seq_w256 | port-arrivals | m1-rtl | m1-synth | metal-fix | checks-mxu_seq_w256_m1"
	@echo "make b2-rtl | b2-synth | error-at-eco | checks-mxu_seq_w256_b2"
	@echo "make lp-TARGET | checks-mxu_seq_lp | macro-clocks | gate-edges | gated-clock-equiv"
	@echo "make narrow-TARGET | checks-mxu_seq_narrow | pin-compare | narrow-route-figures"
	@echo "  ECO levels: $(ECO_LEVELS)"

# SIMULATION MODELS
# The kit ships RVT models only; the LVT cells that the RTL instantiates are
# given the RVT cells' behaviour, and the kit's file is read where it lies.
build/sim/asap7_seq_lvt.v: scripts/kit_alias.py $(KIT_SEQ_MODEL)
	mkdir -p $(@D)
	python3 scripts/kit_alias.py $(KIT_SEQ_MODEL) L > $@

VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	--timescale 1ns/1ps
SIM_MODELS := $(SYNTH_MACROS:%=macros/%.v) build/sim/asap7_seq_lvt.v -v $(KIT_SEQ_MODEL)

# LINT
# One run for each design description, with its defines as the bench passes
# them. The metal fix and revision 2 lint their patched copies. The cell and
# macro models are read as a library, whose warnings scripts/lint.vlt turns off.
LINT_DESIGNS := design.json design_w256.json design_w256_m1.json design_w256_b2.json design_lp.json
LINT_DIR := build/lint
LINT_FLAGS := --lint-only -Wall --timescale 1ns/1ps --top-module mxu_seq scripts/lint.vlt

.PHONY: lint-design lint-negative

lint: build/sim/asap7_seq_lvt.v m1-rtl b2-rtl
	@failed=; for design in $(LINT_DESIGNS); do \
	  $(MAKE) --no-print-directory lint-design DESIGN_JSON=$$design || failed="$$failed $$design"; \
	done; \
	if [ -n "$$failed" ]; then echo "lint failed:$$failed"; exit 1; fi

lint-design: build/sim/asap7_seq_lvt.v
	@mkdir -p $(LINT_DIR)
	@log=$(LINT_DIR)/$(basename $(DESIGN_JSON)).log; \
	verilator $(LINT_FLAGS) $(SYNTH_DEFINES:%=+define+%) $(RTL) $(SIM_MODELS) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q '^%' $$log; then echo "lint $(DESIGN_JSON): clean"; \
	else grep -E '^%(Warning|Error)' $$log | sed 's/^/  /'; echo "lint $(DESIGN_JSON): FAIL, exit $$status, see $$log"; exit 1; fi

# A width mismatch added to a copy of the reset synchronizer must fail.
LINT_NEGATIVE_DIR := $(LINT_DIR)/negative

lint-negative: build/sim/asap7_seq_lvt.v
	@mkdir -p $(LINT_NEGATIVE_DIR)
	@sed 's/^endmodule/  logic [3:0] narrow_value;\n  assign narrow_value = 8'"'"'hff;\n\nendmodule/' rtl/reset_sync.sv \
	  > $(LINT_NEGATIVE_DIR)/reset_sync.sv
	@verilator $(LINT_FLAGS) $(subst rtl/reset_sync.sv,$(LINT_NEGATIVE_DIR)/reset_sync.sv,$(RTL)) $(SIM_MODELS) \
	  > $(LINT_NEGATIVE_DIR)/lint.log 2>&1; status=$$?; \
	line=$$(grep -E '^%Warning-WIDTHTRUNC: $(LINT_NEGATIVE_DIR)/reset_sync.sv:' $(LINT_NEGATIVE_DIR)/lint.log | head -1); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it must: $$line"; \
	else echo "NOT CAUGHT, exit $$status, see $(LINT_NEGATIVE_DIR)/lint.log"; exit 1; fi

# BENCH
# The same twelve runs as the sign-off bench check, built once in Verilator.
BENCH_DIR ?= build/bench

$(BENCH_DIR)/obj/Vmxu_seq_tb: $(RTL) $(BENCH) $(SIM_MODELS:-v=) build/sim/asap7_seq_lvt.v $(DESIGN_JSON)
	mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) $(SYNTH_DEFINES:%=+define+%) --top-module mxu_seq_tb -Mdir $(BENCH_DIR)/obj $(RTL) $(BENCH) $(SIM_MODELS) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/obj/Vmxu_seq_tb
	@failed=0; for test in $(BENCH_TESTS); do \
	  $(BENCH_DIR)/obj/Vmxu_seq_tb +test=$$test +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  last=$$(grep -v "^- " $(BENCH_DIR)/$$test.log | tail -1); echo "$$test: $$last"; \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$test.log | sed 's/^/  /'; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# REFERENCE MODEL
cases:
	python3 model/gen_cases.py
	git diff --exit-code -- tests/cases

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# SIGN-OFF
signoff-ci:
	signoff run signoff/mxu_seq.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

.PHONY: signoff-ci-w256
signoff-ci-w256:
	signoff run signoff/mxu_seq_w256.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-w256

.PHONY: signoff-ci-lp
signoff-ci-lp:
	signoff run signoff/mxu_seq_lp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-lp

.PHONY: signoff-ci-narrow
signoff-ci-narrow:
	signoff run signoff/mxu_seq_narrow.toml --only lock,design -j 8 --out build/signoff/ci-narrow

.PHONY: signoff-ci-b2
signoff-ci-b2: b2-rtl
	signoff run signoff/mxu_seq_w256_b2.toml --only lock,design,bench -j 8 --out build/signoff/ci-b2

early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/mxu_seq.toml --early $< --out build/signoff/early

# Every level from the netlist to GDS with its hand-off views, then the
# whole sign-off run of each and the project's own checks. A failing step
# does not keep the others from running.
signoff:
	status=0; $(MAKE) --no-print-directory signoff-base || status=1; \
	for level in $(ECO_LEVELS) mxu_seq_w256 mxu_seq_w256_m1 mxu_seq_w256_b2 mxu_seq_lp mxu_seq_narrow; do \
	  $(MAKE) --no-print-directory signoff-$$level || status=1; \
	done; exit $$status

signoff-base: $(FLOW_RESULTS)/6_final.gds handoff-mxu_seq
	status=0; signoff run signoff/mxu_seq.toml $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory views-check-mxu_seq || status=1; exit $$status

# The wide-macro derivative's layout is made by its own make call.
.PHONY: signoff-mxu_seq_w256
signoff-mxu_seq_w256: w256-flow-final build/w256/frozen_start.def
	$(MAKE) --no-print-directory handoff-mxu_seq_w256
	status=0; signoff run signoff/mxu_seq_w256.toml $(SIGNOFF_FLAGS) --out build/signoff/full-w256 || status=1; \
	$(MAKE) --no-print-directory checks-mxu_seq_w256 || status=1; \
	$(MAKE) --no-print-directory port-arrivals || status=1; \
	$(MAKE) --no-print-directory views-check-mxu_seq_w256 || status=1; exit $$status

# The metal fix of the derivative is made from the derivative's routed
# database, and its sign-off reads the patched RTL's synthesized netlist.
.PHONY: signoff-mxu_seq_w256_m1 checks-mxu_seq_w256_m1 checks-negative-mxu_seq_w256_m1
signoff-mxu_seq_w256_m1: m1-rtl
	$(MAKE) --no-print-directory w256-flow-final
	$(MAKE) --no-print-directory metal-fix m1-synth
	$(MAKE) --no-print-directory handoff-mxu_seq_w256_m1
	status=0; signoff run signoff/mxu_seq_w256_m1.toml $(SIGNOFF_FLAGS) --out build/signoff/full-w256_m1 || status=1; \
	$(MAKE) --no-print-directory checks-mxu_seq_w256_m1 || status=1; \
	$(MAKE) --no-print-directory views-check-mxu_seq_w256_m1 || status=1; exit $$status

M1_LAYOUT := LAYOUT_DB=build/w256_m1/results/6_final.odb

checks-mxu_seq_w256_m1: m1-rtl
	status=0; $(MAKE) --no-print-directory checks $(M1_VARS) $(M1_LAYOUT) || status=1; \
	$(MAKE) --no-print-directory m1-revision-netlists || status=1; \
	$(MAKE) --no-print-directory port-arrivals ARRIVALS_DB=build/w256_m1/results/6_final.odb \
	  ARRIVALS_NAME=mxu_seq_w256_m1 || status=1; exit $$status

checks-negative-mxu_seq_w256_m1: m1-rtl
	$(MAKE) --no-print-directory checks-negative $(M1_VARS) $(M1_LAYOUT)

# Revision 2 is an ECO on the metal fix's routed database, whose timing the
# ECO's report compares with, so the metal fix is made whole first.
.PHONY: signoff-mxu_seq_w256_b2 checks-mxu_seq_w256_b2 checks-negative-mxu_seq_w256_b2
signoff-mxu_seq_w256_b2: b2-rtl
	$(MAKE) --no-print-directory w256-flow-final
	$(MAKE) --no-print-directory metal-fix
	$(MAKE) --no-print-directory error-at-eco b2-synth
	$(MAKE) --no-print-directory handoff-mxu_seq_w256_b2
	status=0; signoff run signoff/mxu_seq_w256_b2.toml $(SIGNOFF_FLAGS) --out build/signoff/full-w256_b2 || status=1; \
	$(MAKE) --no-print-directory checks-mxu_seq_w256_b2 || status=1; \
	$(MAKE) --no-print-directory views-check-mxu_seq_w256_b2 || status=1; exit $$status

B2_LAYOUT := LAYOUT_DB=build/w256_b2/results/6_final.odb

checks-mxu_seq_w256_b2: b2-rtl
	status=0; $(MAKE) --no-print-directory checks $(B2_VARS) $(B2_LAYOUT) || status=1; \
	$(MAKE) --no-print-directory b2-error-at-netlists || status=1; \
	$(MAKE) --no-print-directory port-arrivals ARRIVALS_DB=build/w256_b2/results/6_final.odb \
	  ARRIVALS_NAME=mxu_seq_w256_b2 || status=1; exit $$status

checks-negative-mxu_seq_w256_b2: b2-rtl
	status=0; $(MAKE) --no-print-directory checks-negative $(B2_VARS) $(B2_LAYOUT) || status=1; \
	$(MAKE) --no-print-directory port-arrivals-negative ARRIVALS_DB=build/w256_b2/results/6_final.odb \
	  ARRIVALS_NAME=mxu_seq_w256_b2 || status=1; exit $$status

# The low-power revision is laid out by its own make call, with its pins from
# the first stepping's routed DEF, and its own checks add the macro clock
# gates' report, edge count and equivalence with the first stepping's RTL.
.PHONY: signoff-mxu_seq_lp checks-mxu_seq_lp checks-negative-mxu_seq_lp
signoff-mxu_seq_lp: build/flow/results/6_final.def
	$(MAKE) --no-print-directory lp-flow-final
	$(MAKE) --no-print-directory handoff-mxu_seq_lp
	status=0; signoff run signoff/mxu_seq_lp.toml $(SIGNOFF_FLAGS) --out build/signoff/full-lp || status=1; \
	$(MAKE) --no-print-directory checks-mxu_seq_lp || status=1; \
	$(MAKE) --no-print-directory views-check-mxu_seq_lp || status=1; exit $$status

LP_ARRIVALS := ARRIVALS_DB=build/lp/flow/results/6_final.odb ARRIVALS_NAME=mxu_seq_lp

checks-mxu_seq_lp:
	status=0; $(MAKE) --no-print-directory lp-checks || status=1; \
	$(MAKE) --no-print-directory port-arrivals $(LP_ARRIVALS) || status=1; \
	$(MAKE) --no-print-directory macro-clocks || status=1; \
	$(MAKE) --no-print-directory gate-edges || status=1; \
	$(MAKE) --no-print-directory gated-clock-equiv || status=1; exit $$status

checks-negative-mxu_seq_lp:
	status=0; $(MAKE) --no-print-directory lp-checks-negative || status=1; \
	$(MAKE) --no-print-directory port-arrivals-negative $(LP_ARRIVALS) ARRIVALS_DIR=build/arrivals-lp || status=1; \
	$(MAKE) --no-print-directory macro-clocks-negative || status=1; \
	$(MAKE) --no-print-directory gate-edges-negative || status=1; \
	$(MAKE) --no-print-directory gated-clock-equiv-negative || status=1; exit $$status

# The narrower outline is laid out by its own make call from the low-power
# revision's synthesized netlist. Its own checks add the pin comparison with
# the first stepping, the floorplan's global-route figures and the macro
# clock gates' report and edge count on its final netlist.
.PHONY: signoff-mxu_seq_narrow checks-mxu_seq_narrow checks-negative-mxu_seq_narrow
signoff-mxu_seq_narrow: build/flow/results/6_final.def
	$(MAKE) --no-print-directory lp-synth
	$(MAKE) --no-print-directory narrow-flow-final
	$(MAKE) --no-print-directory handoff-mxu_seq_narrow
	status=0; signoff run signoff/mxu_seq_narrow.toml $(SIGNOFF_FLAGS) --out build/signoff/full-narrow || status=1; \
	$(MAKE) --no-print-directory checks-mxu_seq_narrow || status=1; \
	$(MAKE) --no-print-directory views-check-mxu_seq_narrow || status=1; exit $$status

NARROW_ARRIVALS := ARRIVALS_DB=build/narrow/flow/results/6_final.odb ARRIVALS_NAME=mxu_seq_narrow

checks-mxu_seq_narrow:
	status=0; $(MAKE) --no-print-directory narrow-checks || status=1; \
	$(MAKE) --no-print-directory narrow-flow-check || status=1; \
	$(MAKE) --no-print-directory narrow-route-figures || status=1; \
	$(MAKE) --no-print-directory pin-compare || status=1; \
	$(MAKE) --no-print-directory port-arrivals $(NARROW_ARRIVALS) || status=1; \
	$(MAKE) --no-print-directory macro-clocks MACRO_CLOCKS_LEVEL=mxu_seq_narrow || status=1; \
	$(MAKE) --no-print-directory gate-edges GATE_EDGES_NETLIST=build/narrow/flow/results/6_final.v || status=1; \
	exit $$status

checks-negative-mxu_seq_narrow:
	status=0; $(MAKE) --no-print-directory narrow-checks-negative || status=1; \
	$(MAKE) --no-print-directory flow-check-negative-windows || status=1; \
	$(MAKE) --no-print-directory route-figures-negative || status=1; \
	$(MAKE) --no-print-directory pin-compare-negative || status=1; \
	$(MAKE) --no-print-directory port-arrivals-negative $(NARROW_ARRIVALS) ARRIVALS_DIR=build/arrivals-narrow || status=1; \
	exit $$status

# The release bars of every level: every check passes and nothing is open.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# DERIVATIVE WITH WIDE WEIGHT MACROS
# Any target of the make includes, for mxu_seq_w256: make w256-flow-place and
# so on. Its floorplan reads the first stepping's routed DEF for the pins.
W256_VARS := DESIGN_JSON=design_w256.json SYNTH_DIR=build/w256/synth BENCH_DIR=build/w256/bench CHECKS_LEVEL=mxu_seq_w256 \
	TIMING_LAYOUT=mxu_seq_w256 LAYOUT_PICTURE=doc/layout_w256.png CLOCK_PICTURE=doc/clock_tree_w256.png \
	FLOW_WORK=$(CURDIR)/build/w256/flow \
	FLOW_CONFIG=$(CURDIR)/flow/w256/config.mk \
	FLOORPLAN_EXTRA="$(CURDIR)/flow/w256/floorplan.tcl $(CURDIR)/flow/base_pins.tcl $(CURDIR)/flow/config.mk \
	  $(CURDIR)/build/flow/results/6_final.def" \
	PLACE_EXTRA="$(CURDIR)/flow/w256/release_slices.tcl $(CURDIR)/flow/w256/spares.tcl"

w256-%:
	$(MAKE) --no-print-directory $* $(W256_VARS)

# LOW-POWER REVISION
# Any target of the make includes, for mxu_seq_lp: make lp-synth, make
# lp-flow-final and so on. It is the first stepping's RTL with the macro clock
# gates that its design description switches on, laid out by the first
# stepping's scripts. Its synthesis uses no full adder: the timing model writer
# leaves out the adder's arcs from CON to SN, and the level's views came out
# 4.3 ps optimistic on inst_valid, whose worst path took one (run 22).
LP_VARS := DESIGN_JSON=design_lp.json SYNTH_DIR=build/lp/synth BENCH_DIR=build/lp/bench CHECKS_LEVEL=mxu_seq_lp \
	SYNTH_DONT_USE='FAx1_ASAP7*' \
	TIMING_LAYOUT=mxu_seq_lp LAYOUT_PICTURE=doc/layout_lp.png CLOCK_PICTURE=doc/clock_tree_lp.png \
	FLOW_WORK=$(CURDIR)/build/lp/flow \
	FLOW_CONFIG=$(CURDIR)/flow/lp/config.mk \
	FLOORPLAN_EXTRA="$(CURDIR)/flow/base_pins.tcl $(CURDIR)/flow/lp/config.mk $(CURDIR)/flow/config.mk \
	  $(CURDIR)/flow/lp/cts_arrivals.tcl $(CURDIR)/flow/w256/cts_arrivals.tcl $(CURDIR)/build/flow/results/6_final.def"

lp-%:
	$(MAKE) --no-print-directory $* $(LP_VARS)

# NARROWER OUTLINE
# Any target of the make includes, for mxu_seq_narrow: make narrow-flow-grt
# and so on. It is the low-power revision's synthesized netlist from the same
# build, laid out anew in an outline 19.116 um narrower.
NARROW_VARS := DESIGN_JSON=design_lp.json SYNTH_DIR=build/lp/synth BENCH_DIR=build/lp/bench CHECKS_LEVEL=mxu_seq_narrow \
	UTILIZATION_TARGET_PCT=59 \
	SYNTH_DONT_USE='FAx1_ASAP7*' \
	TIMING_LAYOUT=mxu_seq_narrow LAYOUT_PICTURE=doc/layout_narrow.png CLOCK_PICTURE=doc/clock_tree_narrow.png \
	PICTURE_WIDTH=432 \
	FLOW_WORK=$(CURDIR)/build/narrow/flow \
	FLOW_CONFIG=$(CURDIR)/flow/narrow/config.mk \
	FLOORPLAN_EXTRA="$(CURDIR)/flow/narrow/pins.tcl $(CURDIR)/flow/narrow/config.mk $(CURDIR)/flow/lp/config.mk \
	  $(CURDIR)/flow/config.mk $(CURDIR)/flow/lp/cts_arrivals.tcl $(CURDIR)/flow/w256/cts_arrivals.tcl \
	  $(CURDIR)/build/flow/results/6_final.def"

narrow-%:
	$(MAKE) --no-print-directory $* $(NARROW_VARS)

# The start of the derivative's frozen check: the first stepping's routed DEF
# without its weight macros, which the check cannot read with the
# derivative's.
build/w256/frozen_start.def: build/flow/results/6_final.def scripts/drop_macros_def.py
	mkdir -p $(@D)
	python3 scripts/drop_macros_def.py $< $@ --drop-master fakeram_256x128

.PHONY: w256-frozen-start
w256-frozen-start: build/w256/frozen_start.def

# A routed database timed in every mode and at every corner at a period in
# ps with no ECO round, TNS included, as make eco-base-LEVEL times the first
# stepping: make timing-at-1150, make w256-timing-at-1110.
TIMING_LAYOUT ?= mxu_seq
timing-at-%:
	$(MAKE) --no-print-directory build/eco-base/$(TIMING_LAYOUT)-$*/round0/timing.txt \
	  ECO_DIR=build/eco-base/$(TIMING_LAYOUT)-$* ECO_PERIOD_PS=$* ECO_ROUNDS=
	cat build/eco-base/$(TIMING_LAYOUT)-$*/round0/timing.txt

# LAYOUT REPORTS
# The worst paths of the whole sign-off run, and the global router's overflow
# placed on the floorplan, for the run records.
SIGNOFF_TIMING ?= build/signoff/full/timing
CONGESTION_REPORT ?= $(FLOW_WORK)/reports/congestion_post_repair.rpt
MACRO_LEFS := $(SYNTH_MACROS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef)

.PHONY: worst-paths congestion-map
worst-paths:
	python3 scripts/path_excerpt.py --design $(DESIGN_JSON) $(SIGNOFF_TIMING)

congestion-map: $(FLOW_RESULTS)/6_final.def
	python3 scripts/congestion_map.py --def $< --report $(CONGESTION_REPORT) $(MACRO_LEFS:%=--lef %) \
	  --png $(FLOW_WORK)/congestion.png

# The cells and vertical wire of each strip and channel of a routed layout,
# for the narrower outline's widths in the specification.
STRIP_FIGURES_DEF ?= build/narrow/flow/results/6_final.def

.PHONY: strip-figures
strip-figures:
	python3 scripts/strip_figures.py $(STRIP_FIGURES_DEF)

# DOCUMENT PICTURES
# The routed layout and its clock nets, scaled down for the README and the
# specification.
.PHONY: doc-pictures
LAYOUT_PICTURE ?= doc/layout.png
CLOCK_PICTURE ?= doc/clock_tree.png

PICTURE_WIDTH ?= 480

doc-pictures: $(FLOW_WORK)/final.png $(FLOW_WORK)/clock.png
	convert $(FLOW_WORK)/final.png -resize $(PICTURE_WIDTH)x -colors 256 $(LAYOUT_PICTURE)
	convert $(FLOW_WORK)/clock.png -resize $(PICTURE_WIDTH)x -colors 256 $(CLOCK_PICTURE)

# SPARE MAP
# The derivative's spare groups circled on a routed layout's picture, red
# where every cell is free and yellow where a fix uses one. SPARE_MAP_AREA
# (x0 y0 x1 y1 in um) gives a close-up, over which SPARE_MAP_NETS and
# SPARE_MAP_CELLS draw a change's wires and new cells.
SPARE_MAP_DEF   ?= build/w256/flow/results/6_final.def
SPARE_MAP_IMAGE ?= build/w256/flow/final.png
SPARE_MAP       ?= doc/spares_w256.png
SPARE_MAP_AREA  ?=
SPARE_MAP_WIDTH ?= 480
SPARE_MAP_NETS  ?=
SPARE_MAP_CELLS ?=
SPARE_MAP_FLAGS = --width $(SPARE_MAP_WIDTH) $(if $(SPARE_MAP_AREA),--area $(SPARE_MAP_AREA)) \
	$(if $(SPARE_MAP_NETS),--nets $(SPARE_MAP_NETS)) $(if $(SPARE_MAP_CELLS),--cells $(SPARE_MAP_CELLS)) \
	$(if $(SPARE_MAP_NETS)$(SPARE_MAP_CELLS),$(METAL_LEFS:%=--lef %))

.PHONY: spare-map
spare-map: $(SPARE_MAP_IMAGE)
	python3 scripts/spare_map.py --def $(SPARE_MAP_DEF) --image $(SPARE_MAP_IMAGE) --out $(SPARE_MAP) $(SPARE_MAP_FLAGS)

# The low-power revision's routed layout with its twenty macro clock gates
# circled.
.PHONY: gate-map
gate-map:
	$(MAKE) --no-print-directory lp-flow-final-image
	python3 scripts/gate_map.py --def build/lp/flow/results/6_final.def --image build/lp/flow/final.png \
	  --out doc/layout_lp.png

# The sign-off's power of a level by part: the macros' clock pins by macro
# kind, their other pins, the fixed macro allowance, the macro clock gates and
# their buffers, the rest of the tree and the logic.
POWER_RUN    ?= build/signoff/full-lp
POWER_LIMITS ?= signoff/mxu_seq_lp.limits.toml

.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) --limits $(POWER_LIMITS) \
	  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The metal fix and revision 2 in close-up with the wires of their changed
# nets, and revision 2's spare map with its three new groups. Revision 2's
# new cells come from the ECO's list, whose fill and decap are left out.
.PHONY: metal-fix-map error-at-map spare-map-b2
metal-fix-map:
	$(MAKE) --no-print-directory spare-map SPARE_MAP_DEF=$(METAL_RESULTS)/6_final.def SPARE_MAP_IMAGE=$(METAL_DIR)/final.png \
	  SPARE_MAP=doc/metal_fix_w256_m1.png SPARE_MAP_AREA="10 195 180 285" SPARE_MAP_WIDTH=720 \
	  SPARE_MAP_NETS=$(METAL_WORK)/nets.txt

error-at-map:
	$(MAKE) --no-print-directory spare-map SPARE_MAP_DEF=$(B2_RESULTS)/6_final.def SPARE_MAP_IMAGE=$(B2_DIR)/final.png \
	  SPARE_MAP=doc/error_at_w256_b2.png SPARE_MAP_AREA="45 256 160 285.4" SPARE_MAP_WIDTH=960 \
	  SPARE_MAP_NETS=$(B2_WORK)/nets.txt SPARE_MAP_CELLS=$(B2_WORK)/added.tsv

spare-map-b2:
	$(MAKE) --no-print-directory spare-map SPARE_MAP_DEF=$(B2_RESULTS)/6_final.def SPARE_MAP_IMAGE=$(B2_DIR)/final.png \
	  SPARE_MAP=doc/spares_w256_b2.png

ci: lint lint-negative model-test cases signoff-ci signoff-ci-w256 signoff-ci-m1 signoff-ci-b2 signoff-ci-lp \
    signoff-ci-narrow synth flow-place flow-check place-checks equiv-place early

# HOLD BUFFERS BY CAUSE
# Each hold buffer of a routed database, with the hold path that it pads at
# one corner (FF, or SS with HOLD_CORNER=SS) and the class of that path, in a
# table beside the database's reports.
HOLD_CAUSES_DB ?= $(FLOW_RESULTS)/6_final.odb
HOLD_CAUSES_SPEF ?= $(wildcard $(HOLD_CAUSES_DB:.odb=.spef))
HOLD_CORNER ?= FF
HOLD_CAUSES_OUT := $(FLOW_WORK)/reports/hold_causes_$(HOLD_CORNER)

.PHONY: hold-causes
hold-causes: scripts/hold_causes.tcl
	mkdir -p $(dir $(HOLD_CAUSES_OUT))
	HOLD_DB=$(HOLD_CAUSES_DB) HOLD_SPEF=$(HOLD_CAUSES_SPEF) HOLD_CORNER=$(HOLD_CORNER) HOLD_SDC=constraints/mxu_seq_func.sdc \
	  HOLD_TABLE=$(HOLD_CAUSES_OUT).tsv $(PNR_EXE) -no_init -no_splash -threads 4 -exit scripts/hold_causes.tcl \
	  > $(HOLD_CAUSES_OUT).log 2>&1 || { tail -5 $(HOLD_CAUSES_OUT).log; exit 1; }
	@sed -n '/^hold buffers/,$$p' $(HOLD_CAUSES_OUT).log

# PLACED DESIGN CHECKS
# The flow through placement fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply. STA-1122
# comes from linking the fast corner's XOR2x2 and XNOR2x2, which lack an arc
# of the slow corner's, and says nothing of the constraints.
PLACE_CHECK_LOG := $(FLOW_WORK)/logs/3_place_checks.log
PLACE_CHECK_SDC ?= constraints/mxu_seq_func.sdc

place-checks: $(FLOW_RESULTS)/3_place.odb flow/place_checks.tcl $(PLACE_CHECK_SDC)
	PROJECT_SDC=$(abspath $(PLACE_CHECK_SDC)) $(FLOW_MAKE) run \
	  RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_place_checks > /dev/null
	@sed -n '/FLOW-CHECK constraints begin/,/FLOW-CHECK constraints end/p' $(PLACE_CHECK_LOG) > $(PLACE_CHECK_LOG:.log=_sdc.log)
	@grep -q "FLOW-CHECK constraints end" $(PLACE_CHECK_LOG:.log=_sdc.log)
	@grep -E "FLOW-CHECK|unconstrained|not found|STA-[0-9]+" $(PLACE_CHECK_LOG:.log=_sdc.log) || true
	@grep -E "FLOW-CHECK" $(PLACE_CHECK_LOG) | grep -v constraints
	@grep -q "FLOW-CHECK failures 0" $(PLACE_CHECK_LOG)
	@! grep -v STA-1122 $(PLACE_CHECK_LOG:.log=_sdc.log) | grep -qiE "unconstrained endpoint|not found|^\[?(Warning|ERROR).*STA-[0-9]+"
