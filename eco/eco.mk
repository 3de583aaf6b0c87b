# TIMING ECO
# An ECO build is the base's routed database taken to a shorter period by
# scripted rounds. Each word of ECO_ROUNDS is one round: func repairs setup,
# then hold, shift repairs hold alone, and vt swaps cells on missing setup
# paths to SLVT in place, up to ECO_SWAP_LIMIT cells. Round 0 is the base
# itself, extracted and timed. The variables below are the second
# stepping's, the one build that the levels at the end of this file judge.
ECO_PERIOD_PS ?= 1000
ECO_ROUNDS    ?= vt
ECO_THREADS   ?= 4
ECO_SWAP_LIMIT ?= 500
# Setup keeps 10 ps (1% of the period) for the chip's flat timing, which reads
# the block's paths a few ps apart from its own sign-off. Hold keeps the 6 ps
# at FF that the base keeps for the same reason.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN  ?= 6
ECO_DIR       ?= build/stepping2
# The level that judges the build's final database, and its period; the
# level names its own checks' logs and pending rows.
ECO_LEVEL ?= $(notdir $(ECO_DIR))
ECO_LEVEL_PERIOD_PS ?= $(ECO_PERIOD_PS)
ECO_START     ?= $(FLOW_RESULTS)/6_final.odb
ECO_START_DEF ?= $(FLOW_RESULTS)/6_final.def
ECO_START_NETLIST ?= $(FLOW_RESULTS)/6_final.v
ECO_RESULTS   := $(ECO_DIR)/results
ECO_FINAL     := $(ECO_DIR)/final-$(ECO_LEVEL_PERIOD_PS)
ECO_CORNERS   := SS TT FF
ECO_MODES     := func shift
ECO_FILL_CELLS := $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
ECO_LAST      := $(words $(ECO_ROUNDS))
ECO_NUMBERS   := $(shell seq 0 $(ECO_LAST))
ECO_PNR       = $(PNR_EXE) -no_init -no_splash -threads $(ECO_THREADS) -exit
# The base's final stage writes its database beside the DEF, which make knows
# as the stage's target.
eco_db = $(if $(filter 0,$(1)),$(ECO_START),$(ECO_DIR)/round$(1)/eco.odb)
eco_def = $(if $(filter 0,$(1)),$(ECO_START_DEF),$(ECO_DIR)/round$(1)/eco.def)
eco_dep = $(if $(filter 0,$(1)),$(ECO_START_DEF),$(ECO_DIR)/round$(1)/eco.odb)
eco_script = eco/$(if $(filter vt,$(1)),vt_swap,round).tcl
eco_mode = $(if $(filter vt,$(1)),func,$(1))
ECO_READ      := eco/read_design.tcl
export ECO_MACROS := $(SYNTH_MACROS)

.PHONY: eco eco-checks eco-checks-negative eco-clean \
	check-eco-touched check-eco-macros check-eco-vt check-eco-clocks check-eco-slack

eco: $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/summary.txt $(ECO_FINAL)/timing.txt
	@cat $(ECO_DIR)/summary.txt
	@echo "final database at $(ECO_LEVEL_PERIOD_PS) ps"; sed 's/^/  /' $(ECO_FINAL)/timing.txt

# EXTRACTION AND TIMING OF EACH ROUND
# The wires of a round's result are extracted once from its DEF, as the
# sign-off extracts them, for the next round and for its own timing, which is
# read in every mode at every corner at the period given. The final database
# is timed the same way, at the period of the level that judges it.
define eco_timing
$(ECO_DIR)/$(1)/eco.spef: $(4) flow/extract.tcl
	mkdir -p $$(@D)
	SECONDS=0; EXTRACT_LEFS="$$(LAYOUT_LEFS)" EXTRACT_DEF=$(3) EXTRACT_CORNER=SS EXTRACT_RULES=$$(RC_RULES_SS) \
	  EXTRACT_SPEF=$$@ $$(EXTRACT_EXE) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/extract.tcl > $$(@D)/extract.log 2>&1 || \
	  { tail -20 $$(@D)/extract.log; exit 1; }; echo "extraction $$$$SECONDS s" > $$(@D)/extract.seconds

$(ECO_DIR)/$(1)/timing.txt: $(4) $(ECO_DIR)/$(1)/eco.spef eco/report_timing.tcl $(ECO_READ) \
    constraints/mxu_seq_func.sdc constraints/mxu_seq_shift.sdc
	mkdir -p $$(@D)/timing
	SECONDS=0; for corner in $(ECO_CORNERS); do \
	  for mode in $(ECO_MODES); do \
	    CLK_PERIOD_PS=$(5) ECO_DB=$(2) ECO_SPEF=$$(@D)/eco.spef ECO_SDC=constraints/mxu_seq_$$$$mode.sdc \
	      ECO_MODE=$$$$mode ECO_CORNER=$$$$corner ECO_REPORT=$$(@D)/timing/$$$${mode}_$$$$corner \
	      $(ECO_PNR) eco/report_timing.tcl > $$(@D)/timing/$$$${mode}_$$$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done; echo "timing $$$$SECONDS s" > $$(@D)/timing.seconds
	for mode in $(ECO_MODES); do \
	  for corner in $(ECO_CORNERS); do \
	    grep -c "^SLACK $$$$mode $$$$corner" $$(@D)/timing/$$$${mode}_$$$$corner.log | grep -qx 2 || \
	      { echo "no slack from $$(@D)/timing/$$$${mode}_$$$$corner.log"; exit 1; }; \
	  done; \
	done
	cat $$(@D)/timing/*.log | grep "^SLACK" | sort -k2,2r -k3,3 -k4,4r | cut -d' ' -f2- > $$@
endef
$(foreach number,$(ECO_NUMBERS),$(eval $(call eco_timing,round$(number),$(call eco_db,$(number)),$(call eco_def,$(number)),$(call eco_dep,$(number)),$(ECO_PERIOD_PS))))

$(eval $(call eco_timing,$(notdir $(ECO_FINAL)),$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.def,$(ECO_RESULTS)/6_final.def,$(ECO_LEVEL_PERIOD_PS)))

# SETTINGS
# Rewritten only when a setting changes, so that the rounds redo their work
# on a new setting and not on a new date.
ECO_SETTINGS := period $(ECO_PERIOD_PS) ps, rounds $(ECO_ROUNDS), setup margin $(ECO_SETUP_MARGIN) ps, \
	hold margin $(ECO_HOLD_MARGIN) ps, swap limit $(ECO_SWAP_LIMIT)

.PHONY: eco-settings
$(ECO_DIR)/settings.txt: eco-settings
	@mkdir -p $(@D)
	@echo "$(ECO_SETTINGS)" | cmp -s - $@ || echo "$(ECO_SETTINGS)" > $@

# ROUNDS
# A round starts from the previous round's database and extraction. It
# fails when it leaves negative slack in any mode or corner and no round
# follows, so that a round that does not converge stops the ECO.
define eco_round
$(ECO_DIR)/round$(1)/eco.odb: $(call eco_dep,$(2)) $(ECO_DIR)/round$(2)/eco.spef $(call eco_script,$(3)) $(ECO_READ) \
    flow/fastroute.tcl \
    $(ECO_DIR)/settings.txt \
    constraints/mxu_seq_$(call eco_mode,$(3)).sdc
	mkdir -p $$(@D)
	SECONDS=0; CLK_PERIOD_PS=$(ECO_PERIOD_PS) ECO_START=$(call eco_db,$(2)) ECO_SPEF=$(ECO_DIR)/round$(2)/eco.spef \
	  ECO_MODE=$(call eco_mode,$(3)) ECO_SDC=constraints/mxu_seq_$(call eco_mode,$(3)).sdc ECO_OUT=$$(@D) ECO_FLOW_DIR=flow \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  ECO_SWAP_LIMIT=$(ECO_SWAP_LIMIT) MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  $(ECO_PNR) $(call eco_script,$(3)) > $$(@D)/round.log 2>&1 || { tail -20 $$(@D)/round.log; exit 1; }; \
	  echo "repair and routing $$$$SECONDS s" > $$(@D)/round.seconds
	grep "^ECO" $$(@D)/round.log

# The round's netlist is proved equal to the frozen base's routed netlist,
# which the sign-off's equiv check proves equal to the synthesized netlist,
# and make equiv that to the RTL. Both layout netlists carry the H-tree's
# copies of the clock gates, which the checker cannot pair with the RTL's
# gates in a direct comparison (its search ends without a relation).
$(ECO_DIR)/round$(1)/equiv.txt: $(ECO_DIR)/round$(1)/eco.odb
	rm -f $$(@D)/equiv.result
	SECONDS=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(SYNTH_DIR)/mxu_seq.v equiv-netlist \
	  EQ_GOLDEN=$(ECO_START_NETLIST) EQ_NETLIST=$(ECO_DIR)/round$(1)/mxu_seq.v EQ_NAME=$(notdir $(ECO_DIR))-round$(1) \
	  EQ_RESULT=$(abspath $(ECO_DIR))/round$(1)/equiv.result > $$@.log 2>&1; \
	  echo "equivalence $$$$SECONDS s" > $$(@D)/equiv.seconds; \
	  { cat $$(@D)/equiv.result 2>/dev/null || echo "undecided, no result"; } > $$@; cat $$@; \
	  grep -q "^equal, exit 0$$$$" $$@ || { rm $$@; exit 1; }

$(ECO_DIR)/round$(1)/done.txt: $(ECO_DIR)/round$(1)/timing.txt $(ECO_DIR)/round$(1)/equiv.txt
	@if [ $(1) -eq $(ECO_LAST) ] && grep -E "wns -[0-9]" $(ECO_DIR)/round$(1)/timing.txt; then \
	  echo "round $(1) leaves negative slack, see $(ECO_DIR)/round$(1)/timing"; exit 1; fi
	touch $$@
endef
$(foreach number,$(wordlist 2,$(words $(ECO_NUMBERS)),$(ECO_NUMBERS)),\
  $(eval $(call eco_round,$(number),$(shell echo $$(($(number) - 1))),$(word $(number),$(ECO_ROUNDS)))))

# PATH CLASSES
# The worst path to every endpoint that misses setup at SS in one round
# (the base by default), at the level's period, by class, with what swaps
# to SLVT could give.
ECO_CLASS_ROUND ?= 0
ECO_CLASSES := $(ECO_DIR)/round$(ECO_CLASS_ROUND)/classes_SS_$(ECO_LEVEL_PERIOD_PS).tsv

.PHONY: eco-classes
eco-classes: $(ECO_CLASSES) eco/path_classes.py
	python3 eco/path_classes.py $<

$(ECO_CLASSES): $(ECO_DIR)/round$(ECO_CLASS_ROUND)/eco.spef eco/path_classes.tcl $(ECO_READ)
	CLK_PERIOD_PS=$(ECO_LEVEL_PERIOD_PS) ECO_DB=$(call eco_db,$(ECO_CLASS_ROUND)) ECO_SPEF=$< ECO_SDC=constraints/mxu_seq_func.sdc \
	  ECO_CORNER=SS ECO_TABLE=$@ $(ECO_PNR) eco/path_classes.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
	grep "^PATHS" $(@:.tsv=.log)

# FINAL VIEWS
# The last round's database takes the place of the routed stage in a results
# folder of its own, and the stock flow's last steps write the final DEF,
# netlist, parasitics and GDS from it.
ECO_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(abspath $(ECO_DIR)) RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	LOG_DIR=$(abspath $(ECO_DIR))/logs REPORTS_DIR=$(abspath $(ECO_DIR))/reports \
	OBJECTS_DIR=$(abspath $(ECO_DIR))/objects NUM_CORES=$(ECO_THREADS) CLK_PERIOD_PS=$(ECO_PERIOD_PS)

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds &: \
    $(ECO_DIR)/round$(ECO_LAST)/done.txt $(FINAL_HOOKS)
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/objects
	cp $(ECO_DIR)/round$(ECO_LAST)/eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_DIR)/round$(ECO_LAST)/eco.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW_MAKE) do-finish > $(ECO_DIR)/logs/finish.log 2>&1 || { tail -20 $(ECO_DIR)/logs/finish.log; exit 1; }
	$(ECO_FLOW_MAKE) do-gds > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	test $(ECO_RESULTS)/6_final.gds -nt $(ECO_RESULTS)/5_route.odb

# MASKS
# The GDS layers on which the build differs from the base, with the area of
# each layer's XOR: a report, run on one core in some minutes.
ECO_START_GDS ?= $(FLOW_RESULTS)/6_final.gds
ECO_LAYER_NAMES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: eco-masks
eco-masks: $(ECO_DIR)/mask_layers.txt
	@cat $<

$(ECO_DIR)/mask_layers.txt: $(ECO_START_GDS) $(ECO_RESULTS)/6_final.gds scripts/mask_layers.py
	$(KLAYOUT_PYTHON) scripts/mask_layers.py $(ECO_START_GDS) $(ECO_RESULTS)/6_final.gds --top mxu_seq \
	  --names $(ECO_LAYER_NAMES) > $@.tmp
	mv $@.tmp $@

# SUMMARY
# Slack of every round, the changes of each and its equivalence verdict.
$(ECO_DIR)/summary.txt: $(ECO_NUMBERS:%=$(ECO_DIR)/round%/timing.txt) \
    $(filter-out $(ECO_DIR)/round0/done.txt,$(ECO_NUMBERS:%=$(ECO_DIR)/round%/done.txt))
	@{ echo "period $(ECO_PERIOD_PS) ps, rounds: $(ECO_ROUNDS)"; \
	  for number in $(ECO_NUMBERS); do \
	    echo "round $$number"; sed 's/^/  /' $(ECO_DIR)/round$$number/timing.txt; \
	    if [ $$number -gt 0 ]; then \
	      echo "  touched: $$(tail -n +2 $(ECO_DIR)/round$$number/touched.tsv | cut -f1 | sort | uniq -c | \
	        awk '{printf "%s %s, ", $$2, $$1}')total $$(tail -n +2 $(ECO_DIR)/round$$number/touched.tsv | wc -l)"; \
	      echo "  equivalence: $$(head -1 $(ECO_DIR)/round$$number/equiv.txt)"; \
	      echo "  time: $$(cat $(ECO_DIR)/round$$number/{round,extract,timing,equiv}.seconds | paste -sd, | sed 's/,/, /g')"; \
	    fi; \
	  done; } > $@

# OWN CHECKS OF THE ECO
# Instances touched over all rounds, macro places, SLVT share and the clock
# tree, each on the final views against the base's routed DEF.
eco-checks:
	$(call run_all,check-eco-touched check-eco-macros check-eco-vt check-eco-clocks check-eco-slack,failed)

check-eco-touched:
	$(call run_check,eco_touched_$(ECO_LEVEL),python3 eco/compare_def.py touched $(ECO_START_DEF) $(ECO_RESULTS)/6_final.def \
	  --list $(ECO_DIR)/touched.tsv)

check-eco-macros:
	$(call run_check,eco_macros_$(ECO_LEVEL),python3 eco/compare_def.py macros $(ECO_START_DEF) $(ECO_RESULTS)/6_final.def)

# Setup met and at least ECO_HOLD_MARGIN of hold kept, in every mode at
# every corner of the final database, at the level's period.
check-eco-slack: $(ECO_FINAL)/timing.txt
	$(call run_check,eco_slack_$(ECO_LEVEL),python3 eco/check_slack.py $< --hold-margin $(ECO_HOLD_MARGIN))

check-eco-vt:
	$(call run_check,eco_slvt_share_$(ECO_LEVEL),python3 scripts/vt_share.py $(ECO_RESULTS)/6_final.v)

check-eco-clocks:
	$(call run_check,eco_clock_tree_$(ECO_LEVEL),CLK_PERIOD_PS=$(ECO_LEVEL_PERIOD_PS) CLOCK_DB=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_SDC=constraints/mxu_seq_func.sdc CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef $(CLOCK_REPORT))

# Each ECO check must fail on a spoiled input: one macro shifted by 1 um in a
# copy of the final DEF, FF hold of 5.9 ps in a copy of the final timing, a
# touched-instance limit below the count, and one gate changed in a copy of
# the last round's netlist.
eco-checks-negative: $(ECO_FINAL)/timing.txt | $(NEGATIVE_DIR)
	@perl -pe 'if (!$$done && /^\s*- \S+ fake\S+ .*\+ (PLACED|FIXED) \( (-?\d+) /) { s/\( (-?\d+) /"( " . ($$1 + 1000) . " "/e; $$done = 1 }' \
	  $(ECO_RESULTS)/6_final.def > $(NEGATIVE_DIR)/macro_shifted.def
	$(call expect_failure,eco_macro_shifted,macros moved,python3 eco/compare_def.py macros $(ECO_START_DEF) \
	  $(NEGATIVE_DIR)/macro_shifted.def)
	@sed '/func FF hold/s/worst [-0-9.]*/worst 5.9/' $(ECO_FINAL)/timing.txt > $(NEGATIVE_DIR)/eco_hold_short.txt
	$(call expect_failure,eco_hold_short,hold,python3 eco/check_slack.py $(NEGATIVE_DIR)/eco_hold_short.txt \
	  --hold-margin $(ECO_HOLD_MARGIN))
	$(call expect_failure,eco_touched_limit,limit 0%,python3 eco/compare_def.py touched $(ECO_START_DEF) \
	  $(NEGATIVE_DIR)/macro_shifted.def --limit-pct 0)
	@perl -pe 'if (!$$done && s/^ AND2x2_ASAP7_75t_R /  OR2x2_ASAP7_75t_R /) { $$done = 1 }' \
	  $(ECO_DIR)/round$(ECO_LAST)/mxu_seq.v > $(NEGATIVE_DIR)/eco_gate_swapped.v
	@rm -f $(NEGATIVE_DIR)/eco_gate_swapped.result
	@if $(MAKE) --no-print-directory -o $(SYNTH_DIR)/mxu_seq.v equiv-netlist EQ_GOLDEN=$(ECO_START_NETLIST) \
	    EQ_NETLIST=$(NEGATIVE_DIR)/eco_gate_swapped.v EQ_NAME=eco-negative EQ_RESULT=$(abspath $(NEGATIVE_DIR))/eco_gate_swapped.result \
	    > $(NEGATIVE_DIR)/eco_gate_swapped.out 2>&1; then \
	  echo "NOT CAUGHT: one AND2 made an OR2 in a copy of the last round's netlist"; exit 1; \
	elif grep -q "^different" $(NEGATIVE_DIR)/eco_gate_swapped.result; then \
	  echo "failed as it must: one AND2 made an OR2 in a copy of the last round's netlist is not equivalent"; \
	else echo "NOT CAUGHT: no verdict, see $(NEGATIVE_DIR)/eco_gate_swapped.out"; exit 1; fi

# LEVELS
# Each ECO level names its build and the period at which it judges the
# build's final database. make eco-LEVEL builds it, and make signoff-LEVEL
# runs the whole sign-off of the level with its views, then its own checks
# and the views against flat timing; a failing step does not keep the
# others from running. make eco-base-LEVEL times the base itself at the
# level's period, with no round, and make eco-masks-LEVEL lists the GDS
# layers on which the level's database differs from the base's.
#
# The second stepping is one database, one mask set, for two clocks: the
# 900 MHz revision (mxu_seq_eco) and the 1 GHz grade (mxu_seq_1ghz) judge
# the same build, whose rounds close 1.00 ns.
STEPPING2_ECO := ECO_DIR=build/stepping2 ECO_PERIOD_PS=1000 ECO_ROUNDS=vt ECO_SETUP_MARGIN=10
ECO_LEVELS := mxu_seq_eco mxu_seq_1ghz
mxu_seq_eco_PERIOD_PS  := 1110
mxu_seq_1ghz_PERIOD_PS := 1000
mxu_seq_eco_ECO  := $(STEPPING2_ECO) ECO_LEVEL=mxu_seq_eco ECO_LEVEL_PERIOD_PS=$(mxu_seq_eco_PERIOD_PS)
mxu_seq_1ghz_ECO := $(STEPPING2_ECO) ECO_LEVEL=mxu_seq_1ghz ECO_LEVEL_PERIOD_PS=$(mxu_seq_1ghz_PERIOD_PS)

define eco_level
.PHONY: eco-$(1) eco-base-$(1) eco-classes-$(1) eco-masks-$(1) eco-checks-$(1) eco-checks-negative-$(1) signoff-$(1)
eco-$(1):
	$$(MAKE) --no-print-directory eco $$($(1)_ECO)

eco-base-$(1):
	$$(MAKE) --no-print-directory build/eco-base/$(1)/round0/timing.txt ECO_DIR=build/eco-base/$(1) \
	  ECO_PERIOD_PS=$$($(1)_PERIOD_PS) ECO_ROUNDS=
	cat build/eco-base/$(1)/round0/timing.txt

eco-classes-$(1):
	$$(MAKE) --no-print-directory eco-classes $$($(1)_ECO)

eco-masks-$(1):
	$$(MAKE) --no-print-directory eco-masks $$($(1)_ECO)

eco-checks-$(1):
	$$(MAKE) --no-print-directory eco-checks $$($(1)_ECO)

eco-checks-negative-$(1):
	$$(MAKE) --no-print-directory eco-checks-negative $$($(1)_ECO)

signoff-$(1): eco-$(1)
	$$(MAKE) --no-print-directory handoff-$(1)
	status=0; signoff run signoff/$(1).toml $$(SIGNOFF_FLAGS) --out build/signoff/$(1) || status=1; \
	$$(MAKE) --no-print-directory eco-checks-$(1) || status=1; \
	$$(MAKE) --no-print-directory views-check-$(1) || status=1; exit $$$$status
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

eco-clean:
	rm -rf $(ECO_DIR)
