# TIMING ECO
# The ECO revision (mxu_seq_eco) is the base's routed database taken to
# 1.11 ns by scripted rounds. Each word of ECO_ROUNDS is one round and names
# the mode whose paths it repairs: func repairs setup, then hold, and shift
# repairs hold alone. Round 0 is the base itself, extracted and timed.
ECO_PERIOD_PS ?= 1110
ECO_ROUNDS    ?= func
ECO_THREADS   ?= 4
# Hold keeps the 6 ps at FF that the base keeps for flat timing at the chip.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN  ?= 6
ECO_DIR       ?= build/eco
ECO_START     ?= $(FLOW_RESULTS)/6_final.odb
ECO_START_DEF ?= $(FLOW_RESULTS)/6_final.def
ECO_START_NETLIST ?= $(FLOW_RESULTS)/6_final.v
ECO_RESULTS   := $(ECO_DIR)/results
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

.PHONY: eco eco-checks eco-checks-negative signoff-eco eco-clean \
	check-eco-touched check-eco-macros check-eco-vt check-eco-clocks

eco: $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/summary.txt
	@cat $(ECO_DIR)/summary.txt

# EXTRACTION AND TIMING OF EACH ROUND
# The wires of a round's result are extracted once from its DEF, as the
# sign-off extracts them, for the next round and for its own timing, which is
# read in every mode at every corner.
define eco_timing
$(ECO_DIR)/round$(1)/eco.spef: $(call eco_dep,$(1)) flow/extract.tcl
	mkdir -p $$(@D)
	SECONDS=0; EXTRACT_LEFS="$$(LAYOUT_LEFS)" EXTRACT_DEF=$(call eco_def,$(1)) EXTRACT_CORNER=SS EXTRACT_RULES=$$(RC_RULES_SS) \
	  EXTRACT_SPEF=$$@ $$(EXTRACT_EXE) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/extract.tcl > $$(@D)/extract.log 2>&1 || \
	  { tail -20 $$(@D)/extract.log; exit 1; }; echo "extraction $$$$SECONDS s" > $$(@D)/extract.seconds

$(ECO_DIR)/round$(1)/timing.txt: $(call eco_dep,$(1)) $(ECO_DIR)/round$(1)/eco.spef eco/report_timing.tcl \
    constraints/mxu_seq_func.sdc constraints/mxu_seq_shift.sdc
	mkdir -p $$(@D)/timing
	SECONDS=0; for corner in $(ECO_CORNERS); do \
	  for mode in $(ECO_MODES); do \
	    CLK_PERIOD_PS=$(ECO_PERIOD_PS) ECO_DB=$(call eco_db,$(1)) ECO_SPEF=$$(@D)/eco.spef ECO_SDC=constraints/mxu_seq_$$$$mode.sdc \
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
$(foreach number,$(ECO_NUMBERS),$(eval $(call eco_timing,$(number))))

# ROUNDS
# A round starts from the previous round's database and extraction. It
# fails when it leaves negative slack in any mode or corner and no round
# follows, so that a round that does not converge stops the ECO.
define eco_round
$(ECO_DIR)/round$(1)/eco.odb: $(call eco_dep,$(2)) $(ECO_DIR)/round$(2)/eco.spef eco/round.tcl flow/fastroute.tcl \
    constraints/mxu_seq_$(3).sdc
	mkdir -p $$(@D)
	SECONDS=0; CLK_PERIOD_PS=$(ECO_PERIOD_PS) ECO_START=$(call eco_db,$(2)) ECO_SPEF=$(ECO_DIR)/round$(2)/eco.spef ECO_MODE=$(3) \
	  ECO_SDC=constraints/mxu_seq_$(3).sdc ECO_OUT=$$(@D) ECO_FLOW_DIR=flow \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  $(ECO_PNR) eco/round.tcl > $$(@D)/round.log 2>&1 || { tail -20 $$(@D)/round.log; exit 1; }; \
	  echo "repair and routing $$$$SECONDS s" > $$(@D)/round.seconds
	grep "^ECO" $$(@D)/round.log

# The round's netlist is proved equal to the frozen base's routed netlist,
# which the sign-off's equiv check proves equal to the synthesized netlist,
# and make equiv that to the RTL. Both layout netlists carry the H-tree's
# copies of the clock gates, which the checker cannot pair with the RTL's
# gates in a direct comparison (its search ends without a relation).
$(ECO_DIR)/round$(1)/equiv.txt: $(ECO_DIR)/round$(1)/eco.odb
	SECONDS=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(SYNTH_DIR)/mxu_seq.v equiv-netlist \
	  EQ_GOLDEN=$(ECO_START_NETLIST) EQ_NETLIST=$(ECO_DIR)/round$(1)/mxu_seq.v EQ_NAME=$(notdir $(ECO_DIR))-round$(1) \
	  > $$@.log 2>&1; status=$$$$?; \
	  echo "equivalence $$$$SECONDS s" > $$(@D)/equiv.seconds; \
	  { cat build/eqcheck/$(notdir $(ECO_DIR))-round$(1)/verdict.txt 2>/dev/null | grep . || echo "no verdict"; \
	    echo "exit $$$$status"; } > $$@; cat $$@; \
	  if [ $$$$status -ne 0 ]; then rm $$@; exit 1; fi

$(ECO_DIR)/round$(1)/done.txt: $(ECO_DIR)/round$(1)/timing.txt $(ECO_DIR)/round$(1)/equiv.txt
	@if [ $(1) -eq $(ECO_LAST) ] && grep -E "wns -[0-9]" $(ECO_DIR)/round$(1)/timing.txt; then \
	  echo "round $(1) leaves negative slack, see $(ECO_DIR)/round$(1)/timing"; exit 1; fi
	touch $$@
endef
$(foreach number,$(wordlist 2,$(words $(ECO_NUMBERS)),$(ECO_NUMBERS)),\
  $(eval $(call eco_round,$(number),$(shell echo $$(($(number) - 1))),$(word $(number),$(ECO_ROUNDS)))))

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
	$(call run_all,check-eco-touched check-eco-macros check-eco-vt check-eco-clocks,failed)

check-eco-touched:
	$(call run_check,eco_touched,python3 eco/compare_def.py touched $(ECO_START_DEF) $(ECO_RESULTS)/6_final.def \
	  --list $(ECO_DIR)/touched.tsv)

check-eco-macros:
	$(call run_check,eco_macros,python3 eco/compare_def.py macros $(ECO_START_DEF) $(ECO_RESULTS)/6_final.def)

check-eco-vt:
	$(call run_check,eco_slvt_share,python3 scripts/vt_share.py $(ECO_RESULTS)/6_final.v)

check-eco-clocks:
	$(call run_check,eco_clock_tree,CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLOCK_DB=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_SDC=constraints/mxu_seq_func.sdc CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef $(CLOCK_REPORT))

# Each ECO check must fail on a spoiled input: one macro shifted by 1 um in a
# copy of the final DEF, a touched-instance limit below the count, and one
# gate changed in a copy of the last round's netlist.
eco-checks-negative: | $(NEGATIVE_DIR)
	@perl -pe 'if (!$$done && /^\s*- \S+ fake\S+ .*\+ (PLACED|FIXED) \( (-?\d+) /) { s/\( (-?\d+) /"( " . ($$1 + 1000) . " "/e; $$done = 1 }' \
	  $(ECO_RESULTS)/6_final.def > $(NEGATIVE_DIR)/macro_shifted.def
	$(call expect_failure,eco_macro_shifted,macros moved,python3 eco/compare_def.py macros $(ECO_START_DEF) \
	  $(NEGATIVE_DIR)/macro_shifted.def)
	$(call expect_failure,eco_touched_limit,limit 0%,python3 eco/compare_def.py touched $(ECO_START_DEF) \
	  $(NEGATIVE_DIR)/macro_shifted.def --limit-pct 0)
	@perl -pe 'if (!$$done && s/^ AND2x2_ASAP7_75t_R /  OR2x2_ASAP7_75t_R /) { $$done = 1 }' \
	  $(ECO_DIR)/round$(ECO_LAST)/mxu_seq.v > $(NEGATIVE_DIR)/eco_gate_swapped.v
	@if $(MAKE) --no-print-directory -o $(SYNTH_DIR)/mxu_seq.v equiv-netlist EQ_GOLDEN=$(ECO_START_NETLIST) \
	    EQ_NETLIST=$(NEGATIVE_DIR)/eco_gate_swapped.v EQ_NAME=eco-negative > $(NEGATIVE_DIR)/eco_gate_swapped.out 2>&1; then \
	  echo "NOT CAUGHT: one AND2 made an OR2 in a copy of the last round's netlist"; exit 1; \
	elif grep -q "NOT-EQUIVALENT" $(NEGATIVE_DIR)/eco_gate_swapped.out; then \
	  echo "failed as it must: one AND2 made an OR2 in a copy of the last round's netlist is not equivalent"; \
	else echo "NOT CAUGHT: no verdict, see $(NEGATIVE_DIR)/eco_gate_swapped.out"; exit 1; fi

# SIGN-OFF OF THE ECO REVISION
# The whole sign-off run of mxu_seq_eco, then the ECO's own checks. A failing
# sign-off does not keep the checks from running.
signoff-eco: $(ECO_RESULTS)/6_final.gds handoff-mxu_seq_eco
	status=0; signoff run signoff/mxu_seq_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/eco || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; exit $$status

eco-clean:
	rm -rf $(ECO_DIR)
