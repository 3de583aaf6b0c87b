# SYNTHESIS
SCOREBOARD_ENTRIES ?= 32
SYNTH_DIR ?= build/synth
SYNTH_LIB_DIR := build/synth/lib
SYNTH_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The design description names the RTL files and the macros; the derivative
# passes its own (DESIGN_JSON=design_w256.json).
DESIGN_JSON ?= design.json
SYNTH_MACROS := $(shell jq -r '.macros[]' $(DESIGN_JSON))
SYNTH_MACRO_LIBS := $(SYNTH_MACROS:%=$(SYNTH_NLDM)/%.lib)
SYNTH_SOURCES := $(shell jq -r '.files[]' $(DESIGN_JSON))
# Macros that the design description defines for its RTL, such as the
# low-power revision's GATED_MACRO_CLOCKS
SYNTH_DEFINES := $(shell jq -r '(.defines // [])[]' $(DESIGN_JSON))
# Cells that a level bars from synthesis beyond the common list
SYNTH_DONT_USE ?=

SYNTH_LIB_NAMES := $(foreach vt,LVT RVT SLVT,asap7sc7p5t_AO_$(vt)_SS_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122 \
    asap7sc7p5t_OA_$(vt)_SS_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120 asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123)
SYNTH_LIBS := $(SYNTH_LIB_NAMES:%=$(SYNTH_LIB_DIR)/%.lib)

.PHONY: synth synth-timing equiv equiv-netlist

synth: $(SYNTH_DIR)/mxu_seq.v

# The kit's Liberty is packed; OpenSTA and eqcheck read plain copies.
$(SYNTH_LIB_DIR)/%.lib: $(SYNTH_NLDM)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@

$(SYNTH_LIB_DIR)/%.lib: $(SYNTH_NLDM)/%.lib
	mkdir -p $(@D)
	cp $< $@

$(SYNTH_DIR)/mxu_seq.v: tools/synth.tcl constraints/mxu_seq_func.sdc $(SYNTH_SOURCES) $(SYNTH_LIBS) $(DESIGN_JSON)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_LIB_DIR) $(SCOREBOARD_ENTRIES) constraints/mxu_seq_func.sdc \
	    $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cell_count.txt

# TIMING OF THE NETLIST
# OpenSTA at the slow corner with ideal clocks and no wires, once for each mode.
synth-timing: $(SYNTH_DIR)/timing/func/setup_end.txt $(SYNTH_DIR)/timing/shift/setup_end.txt

$(SYNTH_DIR)/timing/%/setup_end.txt: $(SYNTH_DIR)/mxu_seq.v constraints/mxu_seq_%.sdc tools/synth_timing.tcl
	mkdir -p $(@D)
	SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) SYNTH_NETLIST=$< SYNTH_SDC=constraints/mxu_seq_$*.sdc SYNTH_TIMING_OUT=$(@D) \
	    sta -no_init -no_splash -exit tools/synth_timing.tcl > $(@D)/sta.log 2>&1
	! grep -E "^Error|^Warning [0-9]+: constraints/" $(@D)/sta.log
	grep -E "^(worst|tns)" $(@D)/sta.log

# EQUIVALENCE
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in the real folder
# with the inputs one level below. The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so they are compared in neither.
EQ_NETLIST ?= $(SYNTH_DIR)/mxu_seq.v
EQ_NAME ?= synth
EQ_DIR = $(shell mkdir -p build && realpath build)/eqcheck/$(EQ_NAME)

equiv: $(EQ_NETLIST) $(SYNTH_DIR)/mxu_seq.v $(SYNTH_LIBS) tools/eqcheck/mxu_seq.yaml.in tools/eqcheck/remove_ports.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top mxu_seq $(SYNTH_LIBS:%=--lib %) $(SYNTH_MACRO_LIBS:%=--lib %) \
	    -G SCOREBOARD_ENTRIES=$(SCOREBOARD_ENTRIES) $(SYNTH_DEFINES:%=-D %) --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt \
	    -o $(EQ_DIR)/in/ref.v $(SYNTH_SOURCES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/remove_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top mxu_seq --port scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	liberty=$$(printf "'%s', " $(realpath $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) | sed 's/, $$//'); \
	    sed "s|@LIBERTY@|$$liberty|" tools/eqcheck/mxu_seq.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; grep "Verdict" $(EQ_DIR)/eqcheck.out; \
	    grep -h "Verdict:" $(EQ_DIR)/eqcheck.out | sed 's/.*Verdict: //' > $(EQ_DIR)/verdict.txt; exit $$status

# EQUIVALENCE OF TWO LAYOUT NETLISTS
# A netlist against an earlier one of the same layout, such as an ECO round
# against the frozen base: both carry the clock tree's copies of the clock
# gates, which the comparison with the RTL cannot pair. The RTL is read only
# for the macros' boxes. EQ_RESULT receives one line that starts with equal,
# different or undecided, for rules outside this folder.
EQ_GOLDEN ?= $(FLOW_RESULTS)/6_final.v
EQ_RESULT ?= $(EQ_DIR)/result.txt

equiv-netlist: $(EQ_NETLIST) $(EQ_GOLDEN) $(SYNTH_LIBS) tools/eqcheck/netlist.yaml.in tools/eqcheck/remove_ports.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top mxu_seq $(SYNTH_LIBS:%=--lib %) $(SYNTH_MACRO_LIBS:%=--lib %) \
	    -G SCOREBOARD_ENTRIES=$(SCOREBOARD_ENTRIES) $(SYNTH_DEFINES:%=-D %) --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt \
	    -o $(EQ_DIR)/in/ref.v $(SYNTH_SOURCES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/remove_ports.py $(EQ_GOLDEN) $(EQ_DIR)/in/golden.v --top mxu_seq --port scan_out
	python3 tools/eqcheck/remove_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top mxu_seq --port scan_out
	liberty=$$(printf "'%s', " $(realpath $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) | sed 's/, $$//'); \
	    sed "s|@LIBERTY@|$$liberty|" tools/eqcheck/netlist.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; grep "Verdict" $(EQ_DIR)/eqcheck.out; \
	    grep -h "Verdict:" $(EQ_DIR)/eqcheck.out | sed 's/.*Verdict: //' > $(EQ_DIR)/verdict.txt; \
	    case "$$status $$(cat $(EQ_DIR)/verdict.txt)" in "0 EQUIVALENT"*) result=equal;; *NOT-EQUIVALENT*) result=different;; \
	      *) result=undecided;; esac; \
	    echo "$$result, exit $$status" > $(EQ_RESULT); exit $$status
