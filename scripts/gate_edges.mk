# MACRO CLOCK GATE EDGES
# Each macro clock pin of the low-power revision is counted on the workload
# against the cycles its gate is enabled. The negative cases spoil one weight
# macro's gate in a copy of the netlist, bypassed (its macro clocked from
# ahead of the gate) and held open (its enable tied high), and the script must
# fail on that pin each time.
GATE_EDGES_NETLIST ?= build/lp/flow/results/6_final.v
GATE_EDGES_DESIGN  ?= design_lp.json
GATE_EDGES_DIR     ?= build/gate_edges
GATE_EDGES_SPOILED ?= u_weight_fifo.u_slice_3.u_macro_a.u_ram/clk
GATE_EDGES_WORK    := $(GATE_EDGES_DIR)/$(subst /,_,$(basename $(GATE_EDGES_NETLIST)))
GATE_EDGES_NEGATIVE := $(GATE_EDGES_DIR)/negative

# CELL MODELS
GATE_EDGES_KIT_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_EDGES_KIT     := $(wildcard $(GATE_EDGES_KIT_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
GATE_EDGES_ALIASES := $(patsubst $(GATE_EDGES_KIT_DIR)/%,$(GATE_EDGES_DIR)/cells/%,$(GATE_EDGES_KIT))
GATE_EDGES_MACROS  := $(shell jq -r '.macros[]' $(GATE_EDGES_DESIGN) | sed 's|.*|macros/&.v|')
GATE_EDGES_MODELS  := $(foreach model,$(GATE_EDGES_KIT) $(GATE_EDGES_ALIASES) $(GATE_EDGES_MACROS),--model $(model))
GATE_EDGES         := python3 scripts/gate_edges.py --design $(GATE_EDGES_DESIGN) $(GATE_EDGES_MODELS)

$(GATE_EDGES_DIR)/cells/%.v: $(GATE_EDGES_KIT_DIR)/%.v scripts/kit_alias.py
	mkdir -p $(@D)
	python3 scripts/kit_alias.py $< L > $@.tmp
	python3 scripts/kit_alias.py $< SL >> $@.tmp
	mv $@.tmp $@

.PHONY: gate-edges gate-edges-negative

gate-edges: $(GATE_EDGES_ALIASES)
	@if [ -z "$(GATE_EDGES_KIT)" ]; then echo "FAIL  cannot run: no kit cell models in $(GATE_EDGES_KIT_DIR)"; exit 1; fi
	@if [ ! -f $(GATE_EDGES_NETLIST) ]; then echo "FAIL  cannot run: no netlist $(GATE_EDGES_NETLIST)"; exit 1; fi
	@$(GATE_EDGES) $(GATE_EDGES_NETLIST) --work $(GATE_EDGES_WORK)

# NEGATIVE CASES
# A bypassed gate is found by the trace. A gate held open is only seen in
# the simulation, as a pin that toggles every cycle.
define gate_edges_expect
$(GATE_EDGES) $(GATE_EDGES_NETLIST) --spoil $(1) $(GATE_EDGES_SPOILED) $(GATE_EDGES_NEGATIVE)/$(1).v || exit 1; \
$(GATE_EDGES) $(GATE_EDGES_NEGATIVE)/$(1).v --work $(GATE_EDGES_NEGATIVE)/$(1) > $(GATE_EDGES_NEGATIVE)/$(1).out 2>&1; \
status=$$?; line=$$(grep -E '^FAIL  1 of [0-9]+ macro clock pins' $(GATE_EDGES_NEGATIVE)/$(1).out | grep -F '$(2)'); \
if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it must: $$line"; \
else echo "NOT CAUGHT, exit $$status, see $(GATE_EDGES_NEGATIVE)/$(1).out"; exit 1; fi
endef

gate-edges-negative: $(GATE_EDGES_ALIASES)
	@if [ ! -f $(GATE_EDGES_NETLIST) ]; then echo "FAIL  cannot run: no netlist $(GATE_EDGES_NETLIST)"; exit 1; fi
	@mkdir -p $(GATE_EDGES_NEGATIVE)
	@$(call gate_edges_expect,bypass,with no gate: $(GATE_EDGES_SPOILED) )
	@$(call gate_edges_expect,open,: $(GATE_EDGES_SPOILED) toggles every cycle)
