# GATED MACRO CLOCKS AGAINST THE FIRST STEPPING
# Every macro is replaced in both designs by a stub of its own name from tests/gated_clocks, whose registers load
# under the macro's enable, so that each macro clock gate is compared as the enable of flip-flops. The reference
# is the first stepping's RTL, the candidate the low-power RTL through the synthesis script.
GATED_DIR = $(shell mkdir -p build && realpath build)/eqcheck/gated_clocks
GATED_STUBS := tests/gated_clocks/fakeram_256x128.sv tests/gated_clocks/fakeregfile_128x64.sv
GATED_BASE_SOURCES := $(shell jq -r '.files[]' design.json)
GATED_LP_SOURCES := $(shell jq -r '.files[]' design_lp.json)
GATED_LP_DEFINES := $(shell jq -r '(.defines // [])[]' design_lp.json)
GATED_BUDGET_S ?= 600
GATED_INPUTS := $(GATED_STUBS) $(GATED_BASE_SOURCES) $(GATED_LP_SOURCES) design.json design_lp.json $(SYNTH_LIBS) \
    tools/synth.tcl constraints/mxu_seq_func.sdc tools/eqcheck/mxu_seq.yaml.in tools/eqcheck/remove_ports.py

.PHONY: gated-clock-equiv gated-clock-equiv-negative

# One run in folder $(1), with the low-power RTL taken from folder $(2)
define gated_equiv_run
mkdir -p $(1)/in $(1)/synth
gatesyn ref --top mxu_seq $(SYNTH_LIBS:%=--lib %) -G SCOREBOARD_ENTRIES=$(SCOREBOARD_ENTRIES) --remove-port scan_out \
    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(GATED_BASE_SOURCES) $(GATED_STUBS) > $(1)/ref.log 2>&1 \
    || { tail -20 $(1)/ref.log; exit 1; }
SYNTH_MACROS="" SYNTH_DEFINES="$(GATED_LP_DEFINES)" gatesyn tools/synth.tcl $(1)/synth $(SYNTH_LIB_DIR) $(SCOREBOARD_ENTRIES) \
    constraints/mxu_seq_func.sdc $(patsubst rtl/%,$(2)/%,$(GATED_LP_SOURCES)) $(GATED_STUBS) > $(1)/synth/synth.log 2>&1 \
    || { tail -20 $(1)/synth/synth.log; exit 1; }
python3 tools/eqcheck/remove_ports.py $(1)/synth/mxu_seq.v $(1)/in/net.v --top mxu_seq --port scan_out
cp -r $(1)/synth/stages $(1)/in/stages
liberty=$$(printf "'%s', " $(realpath $(SYNTH_LIBS)) | sed 's/, $$//'); \
    sed -e "s|@LIBERTY@|$$liberty|" -e "s|^budget_wall_s:.*|budget_wall_s: $(GATED_BUDGET_S)|" tools/eqcheck/mxu_seq.yaml.in > $(1)/job.yaml
cd $(1) && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > exit.txt; }
jq -r '"\(.verdict), exit \(.exit_code), \(.comparison.compare_points_compared) of \(.comparison.compare_points_comparable) points, \(.resources.wall_s | floor) s"' \
    $(1)/report.json | tee $(1)/summary.txt
endef

gated-clock-equiv: $(GATED_INPUTS)
	rm -rf $(GATED_DIR)/pass
	$(call gated_equiv_run,$(GATED_DIR)/pass,rtl)
	grep -h "Verdict:" $(GATED_DIR)/pass/eqcheck.out
	test "$$(cat $(GATED_DIR)/pass/exit.txt) $$(jq -r .verdict $(GATED_DIR)/pass/report.json)" = "0 EQUIVALENT"

# NEGATIVE RUNS
# On a copy of the RTL, the queue's write gate takes push, one cycle ahead of the write (the sign-off's fault
# patch), and in another the weight macros' A gates take read_a alone, which loses every fill write. Each run
# passes only on a proved difference, because a crash or an undecided search would say nothing of the check.
GATED_NEGATIVE_CASES := queue_write_early weight_write_lost
GATED_PATCH_queue_write_early := tests/faults/gate_enable_early.patch
GATED_PATCH_weight_write_lost := tests/gated_clocks/weight_write_lost.patch

gated-clock-equiv-negative: $(GATED_NEGATIVE_CASES:%=gated-clock-equiv-negative-%)

gated-clock-equiv-negative-%: $(GATED_INPUTS)
	rm -rf $(GATED_DIR)/negative_$*
	mkdir -p $(GATED_DIR)/negative_$*
	cp -r rtl $(GATED_DIR)/negative_$*/rtl
	patch --no-backup-if-mismatch -s -d $(GATED_DIR)/negative_$* -p1 < $(GATED_PATCH_$*)
	$(call gated_equiv_run,$(GATED_DIR)/negative_$*,$(GATED_DIR)/negative_$*/rtl)
	grep -h "Found difference for\|Verdict:" $(GATED_DIR)/negative_$*/eqcheck.out
	test "$$(cat $(GATED_DIR)/negative_$*/exit.txt) $$(jq -r .verdict $(GATED_DIR)/negative_$*/report.json)" = "1 NOT-EQUIVALENT"
