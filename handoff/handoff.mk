# HAND-OFF VIEWS
# Each level's views are built from its routed database, GDS and clock
# period (ps) into a folder of its own. The 900 MHz revision and the 1 GHz
# grade are the second stepping, one database judged at two periods.
BASE_HANDOFF_DB     ?= $(FLOW_RESULTS)/6_final.odb
BASE_HANDOFF_GDS    ?= $(FLOW_RESULTS)/6_final.gds
BASE_HANDOFF_PERIOD ?= 1150
BASE_HANDOFF_DIR    ?= build/handoff/mxu_seq

STEPPING2_DB       ?= build/stepping2/results/6_final.odb
STEPPING2_GDS      ?= build/stepping2/results/6_final.gds

ECO_HANDOFF_DB     ?= $(STEPPING2_DB)
ECO_HANDOFF_GDS    ?= $(STEPPING2_GDS)
ECO_HANDOFF_PERIOD ?= 1110
ECO_HANDOFF_DIR    ?= build/handoff/mxu_seq_eco

GHZ_HANDOFF_DB     ?= $(STEPPING2_DB)
GHZ_HANDOFF_GDS    ?= $(STEPPING2_GDS)
GHZ_HANDOFF_PERIOD ?= 1000
GHZ_HANDOFF_DIR    ?= build/handoff/mxu_seq_1ghz

# The wide-macro derivative is laid out by a make call of its own.
W256_HANDOFF_DB     ?= build/w256/flow/results/6_final.odb
W256_HANDOFF_GDS    ?= build/w256/flow/results/6_final.gds
W256_HANDOFF_PERIOD ?= 1150
W256_HANDOFF_DIR    ?= build/handoff/mxu_seq_w256

# The derivative's metal fix is made from its routed database by the rules of
# eco/metal_fix.mk.
M1_HANDOFF_DB     ?= build/w256_m1/results/6_final.odb
M1_HANDOFF_GDS    ?= build/w256_m1/results/6_final.gds
M1_HANDOFF_PERIOD ?= 1150
M1_HANDOFF_DIR    ?= build/handoff/mxu_seq_w256_m1

# Its base-layer revision 2 is an ECO on the metal fix's routed database, by
# the rules of eco/error_at.mk.
B2_HANDOFF_DB     ?= build/w256_b2/results/6_final.odb
B2_HANDOFF_GDS    ?= build/w256_b2/results/6_final.gds
B2_HANDOFF_PERIOD ?= 1150
B2_HANDOFF_DIR    ?= build/handoff/mxu_seq_w256_b2

# The low-power revision is laid out by a make call of its own.
LP_HANDOFF_DB     ?= build/lp/flow/results/6_final.odb
LP_HANDOFF_GDS    ?= build/lp/flow/results/6_final.gds
LP_HANDOFF_PERIOD ?= 1150
LP_HANDOFF_DIR    ?= build/handoff/mxu_seq_lp

# So is the narrower outline of its netlist.
NARROW_HANDOFF_DB     ?= build/narrow/flow/results/6_final.odb
NARROW_HANDOFF_GDS    ?= build/narrow/flow/results/6_final.gds
NARROW_HANDOFF_PERIOD ?= 1150
NARROW_HANDOFF_DIR    ?= build/handoff/mxu_seq_narrow

# The SDC takes the clock period from this variable, in Tcl and in the
# environment.
HANDOFF_PERIOD_VAR ?= CLK_PERIOD_PS
HANDOFF_CELL       := mxu_seq
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift
# The asynchronous reset pins, whose release the views bound by a recovery arc.
HANDOFF_RESET_PINS := rst_n csr_aresetn

HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
# The macros of each layout are those of its design description, and the base's
# LEFs serve the ECO builds too.
BASE_MACROS := $(shell jq -r '.macros[]' design.json)
W256_MACROS := $(shell jq -r '.macros[]' design_w256.json)
CELL_LEFS := $(addprefix $(HANDOFF_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
# The layout of the make call, whose design description DESIGN_JSON names.
LAYOUT_LEFS := $(CELL_LEFS) $(SYNTH_MACROS:%=$(HANDOFF_PLATFORM)/lef/%.lef)
# ASAP7 has one set of extraction rules, so every corner reads the same file.
RC_RULES_SS ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules
RC_RULES_TT ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules
RC_RULES_FF ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules
EXTRACT_EXE ?= openroad

HANDOFF_SCRIPTS := handoff/common.tcl
HANDOFF_PNR = $(PNR_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# One level: name, database, GDS, period, folder and macros. Only the final
# database and GDS are prerequisites, and the layout's own rules decide
# whether they are stale.
define handoff_level
$(1)_LOGS := $(5)/logs
$(1)_MACROS := $(6)
$(1)_ENV := FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(5) HANDOFF_DB=$(2) HANDOFF_CELL=$(HANDOFF_CELL) \
	HANDOFF_SDC_VARS="$(HANDOFF_PERIOD_VAR)=$(4)" HANDOFF_MACROS="$(6)"
$(1)_SMALL_VIEWS := $(5)/$(1).lef $(HANDOFF_CORNERS:%=$(5)/$(1)_%.lib) $(HANDOFF_MODES:%=$(5)/$(1)_%.sdc)

.PHONY: handoff-$(1) handoff-views-$(1)
handoff-$(1): $(addprefix $(5)/$(1),.odb .gds .def .v .pg.v) $(HANDOFF_CORNERS:%=$(5)/$(1)_%.spef) $$($(1)_SMALL_VIEWS)

# DATABASE AND GDS
# The layout writes its final database in the same step as the GDS.
$(2): $(3)

$(5)/$(1).odb: $(2)
	mkdir -p $$(@D)
	cp $$< $$@

$(5)/$(1).gds: $(3)
	mkdir -p $$(@D)
	cp $$< $$@

# DEF, ABSTRACT AND NETLISTS
$(5)/$(1).def $(5)/$(1).lef $(5)/$(1).v $(5)/$(1).pg.v &: $(2) handoff/layout_views.tcl $(HANDOFF_SCRIPTS)
	mkdir -p $$($(1)_LOGS)
	$$($(1)_ENV) $$(HANDOFF_PNR) handoff/layout_views.tcl > $$($(1)_LOGS)/layout_views.log 2>&1 || \
	  { tail -20 $$($(1)_LOGS)/layout_views.log; exit 1; }

# PARASITICS
# Extracted from the DEF as the sign-off extracts them. The writer's date is
# cleared, so that a rebuild gives the same file.
$(5)/$(1)_%.spef: $(5)/$(1).def flow/extract.tcl
	mkdir -p $$($(1)_LOGS)
	EXTRACT_LEFS="$(CELL_LEFS) $(6:%=$(HANDOFF_PLATFORM)/lef/%.lef)" EXTRACT_DEF=$$< EXTRACT_CORNER=$$* \
	  EXTRACT_RULES=$$(RC_RULES_$$*) EXTRACT_SPEF=$$@.tmp $(EXTRACT_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract.tcl \
	  > $$($(1)_LOGS)/extract_$$*.log 2>&1 || { tail -20 $$($(1)_LOGS)/extract_$$*.log; exit 1; }
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $$@.tmp
	mv $$@.tmp $$@

# TIMING MODELS
# The functional constraints lose their driving cells, so that the clock port
# carries none into the model's arcs.
$(5)/model/func.sdc: constraints/mxu_seq_func.sdc
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

# The model as its writer gives it, and in the same session and corner the
# reset pins' release paths at each transition of their tables.
$(5)/model/$(1)_%.model.lib $(5)/model/$(1)_%.reset_paths.tsv: $(2) $(5)/$(1)_%.spef $(5)/model/func.sdc \
		handoff/timing_model.tcl handoff/reset_bounds.tcl $(HANDOFF_SCRIPTS)
	mkdir -p $$($(1)_LOGS) $(5)/model
	$$($(1)_ENV) HANDOFF_CORNER=$$* HANDOFF_SPEF=$(5)/$(1)_$$*.spef HANDOFF_SDC=$(5)/model/func.sdc \
	  HANDOFF_MODEL=$(5)/model/$(1)_$$*.model.lib HANDOFF_RESET_PINS="$(HANDOFF_RESET_PINS)" \
	  HANDOFF_RESET_BOUNDS=$(5)/model/$(1)_$$*.reset_paths.tsv \
	  $$(HANDOFF_PNR) handoff/timing_model.tcl > $$($(1)_LOGS)/timing_model_$$*.log 2>&1 || \
	  { tail -20 $$($(1)_LOGS)/timing_model_$$*.log; exit 1; }

.PRECIOUS: $(5)/model/$(1)_%.model.lib $(5)/model/$(1)_%.reset_paths.tsv

# The view: the model with each reset pin's release bound as its recovery arc.
$(5)/$(1)_%.lib: $(5)/model/$(1)_%.model.lib $(5)/model/$(1)_%.reset_paths.tsv handoff/reset_arcs.py
	python3 handoff/reset_arcs.py --model $$< --bounds $$(word 2,$$^) --corner $$* \
	  $(HANDOFF_RESET_PINS:%=--pin %) --out $$@.tmp > $$($(1)_LOGS)/reset_arcs_$$*.log 2>&1 || \
	  { cat $$($(1)_LOGS)/reset_arcs_$$*.log; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@

# CONSTRAINTS
# Each mode's SDC as the timer holds it on the routed layout, in plain
# commands, with the port budgets resolved to their reference registers.
$(5)/$(1)_%.sdc: constraints/mxu_seq_%.sdc $(2) $(HANDOFF_CORNERS:%=$(5)/$(1)_%.spef) handoff/constraints.tcl \
		$(HANDOFF_SCRIPTS)
	mkdir -p $$($(1)_LOGS)
	$$($(1)_ENV) HANDOFF_MODE=$$* HANDOFF_SDC=$$< HANDOFF_OUT_SDC=$$@ \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(5)/$(1)_$(corner).spef) \
	  $$(HANDOFF_PNR) handoff/constraints.tcl > $$($(1)_LOGS)/constraints_$$*.log 2>&1 || \
	  { tail -20 $$($(1)_LOGS)/constraints_$$*.log; exit 1; }

# COMMITTED VIEWS
# The abstract, the timing models and the SDCs are kept in views/, and the
# sign-off compares them with a fresh build.
handoff-views-$(1): $$($(1)_SMALL_VIEWS)
	mkdir -p views/$(1)
	cp $$^ views/$(1)/
endef

$(eval $(call handoff_level,mxu_seq,$(BASE_HANDOFF_DB),$(BASE_HANDOFF_GDS),$(BASE_HANDOFF_PERIOD),$(BASE_HANDOFF_DIR),$(BASE_MACROS)))
$(eval $(call handoff_level,mxu_seq_eco,$(ECO_HANDOFF_DB),$(ECO_HANDOFF_GDS),$(ECO_HANDOFF_PERIOD),$(ECO_HANDOFF_DIR),$(BASE_MACROS)))
$(eval $(call handoff_level,mxu_seq_1ghz,$(GHZ_HANDOFF_DB),$(GHZ_HANDOFF_GDS),$(GHZ_HANDOFF_PERIOD),$(GHZ_HANDOFF_DIR),$(BASE_MACROS)))
$(eval $(call handoff_level,mxu_seq_w256,$(W256_HANDOFF_DB),$(W256_HANDOFF_GDS),$(W256_HANDOFF_PERIOD),$(W256_HANDOFF_DIR),$(W256_MACROS)))
$(eval $(call handoff_level,mxu_seq_w256_m1,$(M1_HANDOFF_DB),$(M1_HANDOFF_GDS),$(M1_HANDOFF_PERIOD),$(M1_HANDOFF_DIR),$(W256_MACROS)))
$(eval $(call handoff_level,mxu_seq_w256_b2,$(B2_HANDOFF_DB),$(B2_HANDOFF_GDS),$(B2_HANDOFF_PERIOD),$(B2_HANDOFF_DIR),$(W256_MACROS)))
$(eval $(call handoff_level,mxu_seq_lp,$(LP_HANDOFF_DB),$(LP_HANDOFF_GDS),$(LP_HANDOFF_PERIOD),$(LP_HANDOFF_DIR),$(BASE_MACROS)))
$(eval $(call handoff_level,mxu_seq_narrow,$(NARROW_HANDOFF_DB),$(NARROW_HANDOFF_GDS),$(NARROW_HANDOFF_PERIOD),$(NARROW_HANDOFF_DIR),$(BASE_MACROS)))

# The derivative's layout comes from its own make call, which decides whether
# its database is stale.
$(W256_HANDOFF_GDS):
	$(MAKE) --no-print-directory w256-flow-final

$(LP_HANDOFF_GDS):
	$(MAKE) --no-print-directory lp-flow-final

$(NARROW_HANDOFF_GDS):
	$(MAKE) --no-print-directory narrow-flow-final

.PHONY: handoff
handoff: handoff-mxu_seq handoff-mxu_seq_eco handoff-mxu_seq_1ghz handoff-mxu_seq_w256 handoff-mxu_seq_w256_m1 \
    handoff-mxu_seq_w256_b2 handoff-mxu_seq_lp handoff-mxu_seq_narrow

# NEGATIVE CASES OF THE RECOVERY ARCS
# The arcs' step on spoiled copies of one level's release paths must stop,
# and stop for that fault: a path left out, a level with no path, a figure
# that does not parse, a reset pin with no bound, and the paths of another
# corner.
RESET_ARCS_NEGATIVE_LEVEL ?= mxu_seq
RESET_ARCS_NEGATIVE_DIR ?= $(BASE_HANDOFF_DIR)
RESET_ARCS_NEGATIVE := $(NEGATIVE_DIR)/reset_arcs
RESET_ARCS_MODEL := $(RESET_ARCS_NEGATIVE_DIR)/model/$(RESET_ARCS_NEGATIVE_LEVEL)
reset_arcs_run = python3 handoff/reset_arcs.py --model $(RESET_ARCS_MODEL)_SS.model.lib --bounds $(1) --corner SS \
	$(HANDOFF_RESET_PINS:%=--pin %) --out $(RESET_ARCS_NEGATIVE)/out.lib

.PHONY: reset-arcs-negative
reset-arcs-negative: $(RESET_ARCS_MODEL)_SS.model.lib $(RESET_ARCS_MODEL)_SS.reset_paths.tsv \
		$(RESET_ARCS_MODEL)_TT.reset_paths.tsv | $(NEGATIVE_DIR)
	@mkdir -p $(RESET_ARCS_NEGATIVE)
	@awk 'NR != 3' $(RESET_ARCS_MODEL)_SS.reset_paths.tsv > $(RESET_ARCS_NEGATIVE)/path_left_out.tsv
	$(call expect_failure,reset_arcs_path_left_out,a release path is missing,\
	  $(call reset_arcs_run,$(RESET_ARCS_NEGATIVE)/path_left_out.tsv))
	@awk -F'\t' -v OFS='\t' 'NR == 3 { $$4 = "none"; for (i = 5; i <= NF; i++) $$i = "-" } 1' \
	  $(RESET_ARCS_MODEL)_SS.reset_paths.tsv > $(RESET_ARCS_NEGATIVE)/no_path.tsv
	$(call expect_failure,reset_arcs_no_path,no release path from,\
	  $(call reset_arcs_run,$(RESET_ARCS_NEGATIVE)/no_path.tsv))
	@awk -F'\t' -v OFS='\t' 'NR == 3 { $$9 = $$9 ".5" } 1' \
	  $(RESET_ARCS_MODEL)_SS.reset_paths.tsv > $(RESET_ARCS_NEGATIVE)/unparsed.tsv
	$(call expect_failure,reset_arcs_unparsed,unparsed line,\
	  $(call reset_arcs_run,$(RESET_ARCS_NEGATIVE)/unparsed.tsv))
	@awk -F'\t' '$$2 != "csr_aresetn"' $(RESET_ARCS_MODEL)_SS.reset_paths.tsv > $(RESET_ARCS_NEGATIVE)/no_bound.tsv
	$(call expect_failure,reset_arcs_no_bound,pin csr_aresetn has no bound,\
	  $(call reset_arcs_run,$(RESET_ARCS_NEGATIVE)/no_bound.tsv))
	$(call expect_failure,reset_arcs_corner,corner TT in the paths. SS in the model,\
	  $(call reset_arcs_run,$(RESET_ARCS_MODEL)_TT.reset_paths.tsv))
	@python3 handoff/reset_arcs.py --model $(RESET_ARCS_MODEL)_SS.model.lib --bounds $(RESET_ARCS_MODEL)_SS.reset_paths.tsv \
	  --corner SS $(HANDOFF_RESET_PINS:%=--pin %) --out $(RESET_ARCS_NEGATIVE)/out.lib > /dev/null && \
	  cmp $(RESET_ARCS_NEGATIVE)/out.lib $(RESET_ARCS_NEGATIVE_DIR)/$(RESET_ARCS_NEGATIVE_LEVEL)_SS.lib && \
	  echo "the unspoiled paths give the level's view"
