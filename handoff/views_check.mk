# LIBERTY VIEWS AGAINST FLAT TIMING
# Each level's committed views are timed at a one-instance top and compared
# port by port with flat timing of the level's routed database, at SS, TT and FF.
# The reset pins are timed again at two nonzero input transitions, about half
# of each pin's max_transition and the max_transition itself, on both sides.
VIEWS_CHECK_DIR := build/views_check
VIEWS_CHECK_CORNERS := SS TT FF
# A sixth of the 6 ps of hold that the block keeps for flat timing at the chip.
# The output tables are read at 10 fF between their load points, which costs
# up to about 0.8 ps of interpolation.
VIEWS_CHECK_TOLERANCE_PS ?= 1.0
VIEWS_CHECK_PNR = $(PNR_EXE) -no_init -no_splash -threads 4 -exit
VIEWS_CHECK_LEVELS :=

# One level: name, hand-off folder (routed database, SPEF and the constraints
# that its views were written from) and clock period in ps.
define views_check_level
VIEWS_CHECK_LEVELS += $(1)
$(1)_VIEWS_CHECK := $(VIEWS_CHECK_DIR)/$(1)
$(1)_VIEWS_PERIOD := $(3)
$(1)_VIEWS_TABLES := $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK_DIR)/$(1)/top_$(corner).v \
	$(VIEWS_CHECK_DIR)/$(1)/flat_$(corner).tsv $(VIEWS_CHECK_DIR)/$(1)/view_$(corner).tsv)

.PHONY: views-check-$(1)
views-check-$(1): $$($(1)_VIEWS_TABLES)
	$$(call run_check,views_$(1),python3 handoff/compare_views.py compare --level $(1) \
	  --tolerance-ps $(VIEWS_CHECK_TOLERANCE_PS) $(HANDOFF_RESET_PINS:%=--reset-pin %) \
	  $(foreach corner,$(VIEWS_CHECK_CORNERS),--corner $(corner) $$($(1)_VIEWS_CHECK)/flat_$(corner).tsv \
	    $$($(1)_VIEWS_CHECK)/view_$(corner).tsv))

# FLAT BLOCK
# The reset pins' transitions come from the committed view of the corner.
$$($(1)_VIEWS_CHECK)/flat_%.tsv: $(2)/$(1).odb $(2)/$(1)_%.spef $(2)/model/func.sdc views/$(1)/$(1)_%.lib \
		handoff/compare_views.tcl handoff/compare_views.py handoff/common.tcl
	mkdir -p $$(@D)
	FLOW_HOME=$(FLOW_HOME) HANDOFF_SDC_VARS="$(HANDOFF_PERIOD_VAR)=$(3)" HANDOFF_MACROS="$$($(1)_MACROS)" \
	  VIEWS_SIDE=flat VIEWS_CORNER=$$* VIEWS_RESET_TRANSITIONS="$$(call reset_transitions,views/$(1)/$(1)_$$*.lib)" \
	  VIEWS_DB=$(2)/$(1).odb VIEWS_SPEF=$(2)/$(1)_$$*.spef VIEWS_SDC=$(2)/model/func.sdc VIEWS_TABLE=$$@.tmp \
	  $$(VIEWS_CHECK_PNR) handoff/compare_views.tcl > $$(@D)/flat_$$*.log 2>&1 || \
	  { tail -20 $$(@D)/flat_$$*.log; exit 1; }
	mv $$@.tmp $$@

# COMMITTED VIEW AT A ONE-INSTANCE TOP
$$($(1)_VIEWS_CHECK)/top_%.v: views/$(1)/$(1)_%.lib handoff/compare_views.py
	mkdir -p $$(@D)
	python3 handoff/compare_views.py top $$< $$@

$$($(1)_VIEWS_CHECK)/view_%.tsv: views/$(1)/$(1)_%.lib $$($(1)_VIEWS_CHECK)/top_%.v handoff/compare_views.tcl
	$$(call views_at_top,$$*,$$<,$$(word 2,$$^),$(3),$$@,$$(@D)/view_$$*.log)
endef

# The reset pins' two nonzero transitions in a view: about half of each
# pin's max_transition and the max_transition itself.
reset_transitions = $$(python3 handoff/compare_views.py transitions $(1) $(HANDOFF_RESET_PINS))

# One corner of a view at its top: corner, Liberty, top netlist, period, table
# and log.
define views_at_top
FLOW_HOME=$(FLOW_HOME) VIEWS_SIDE=view VIEWS_CORNER=$(1) VIEWS_LIB=$(2) VIEWS_TOP=$(3) VIEWS_TOP_CELL=$(HANDOFF_CELL)_top \
  VIEWS_RESET_TRANSITIONS="$(call reset_transitions,$(2))" \
  VIEWS_PERIOD=$(4) VIEWS_TABLE=$(5).tmp $(VIEWS_CHECK_PNR) handoff/compare_views.tcl > $(6) 2>&1 || \
  { tail -20 $(6); exit 1; }
mv $(5).tmp $(5)
endef

$(eval $(call views_check_level,mxu_seq,$(BASE_HANDOFF_DIR),$(BASE_HANDOFF_PERIOD)))
$(eval $(call views_check_level,mxu_seq_eco,$(ECO_HANDOFF_DIR),$(ECO_HANDOFF_PERIOD)))
$(eval $(call views_check_level,mxu_seq_1ghz,$(GHZ_HANDOFF_DIR),$(GHZ_HANDOFF_PERIOD)))
$(eval $(call views_check_level,mxu_seq_w256,$(W256_HANDOFF_DIR),$(W256_HANDOFF_PERIOD)))
$(eval $(call views_check_level,mxu_seq_w256_m1,$(M1_HANDOFF_DIR),$(M1_HANDOFF_PERIOD)))
$(eval $(call views_check_level,mxu_seq_w256_b2,$(B2_HANDOFF_DIR),$(B2_HANDOFF_PERIOD)))

# Every level runs, and the target fails if any fails.
.PHONY: views-check views-check-negative
views-check:
	@failed=""; \
	for level in $(VIEWS_CHECK_LEVELS); do \
	  echo "== views-check-$$level"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "views differ from flat timing:$$failed"; exit 1; fi

# NEGATIVE CASE
# Every delay and constraint table of one input (inst_valid) and one output
# (arr_wt_valid) in a copy of the SS view is shifted by 20 ps. The check must
# name both ports.
VIEWS_NEGATIVE_LEVEL ?= mxu_seq
VIEWS_NEGATIVE := $(NEGATIVE_DIR)/views_$(VIEWS_NEGATIVE_LEVEL)
VIEWS_NEGATIVE_FLAT := $(VIEWS_CHECK_DIR)/$(VIEWS_NEGATIVE_LEVEL)/flat_SS.tsv

views-check-negative: $(VIEWS_NEGATIVE_FLAT) | $(NEGATIVE_DIR)
	@perl -pe '$$port = /^\s*pin\("(inst_valid|arr_wt_valid)"\)/ ? 1 : /^\s*(pin|bus)\(/ ? 0 : $$port;' \
	  -e '$$table = /^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(/ ? 1 : /^\s*(?!values)\w+\s*\(/ ? 0 : $$table;' \
	  -e 's/(-?[\d.]+)(?=[,"])/$$1 + 20/ge if $$port && $$table && /^\s*(values\(|")/;' \
	  views/$(VIEWS_NEGATIVE_LEVEL)/$(VIEWS_NEGATIVE_LEVEL)_SS.lib > $(VIEWS_NEGATIVE)_SS.lib
	@! cmp -s $(VIEWS_NEGATIVE)_SS.lib views/$(VIEWS_NEGATIVE_LEVEL)/$(VIEWS_NEGATIVE_LEVEL)_SS.lib
	@python3 handoff/compare_views.py top $(VIEWS_NEGATIVE)_SS.lib $(VIEWS_NEGATIVE)_top.v
	@$(call views_at_top,SS,$(VIEWS_NEGATIVE)_SS.lib,$(VIEWS_NEGATIVE)_top.v,$($(VIEWS_NEGATIVE_LEVEL)_VIEWS_PERIOD),$(VIEWS_NEGATIVE)_view_SS.tsv,$(VIEWS_NEGATIVE)_view_SS.log)
	$(call expect_failure,views_$(VIEWS_NEGATIVE_LEVEL),ports arr_wt_valid.* inst_valid,python3 handoff/compare_views.py \
	  compare --level $(VIEWS_NEGATIVE_LEVEL) --tolerance-ps $(VIEWS_CHECK_TOLERANCE_PS) \
	  $(HANDOFF_RESET_PINS:%=--reset-pin %) \
	  --corner SS $(VIEWS_NEGATIVE_FLAT) $(VIEWS_NEGATIVE)_view_SS.tsv)

# THE VIEWS BEFORE THE RECOVERY ARCS
# Each level's models as their writer gives them, which are the views of
# release 1.5, fed to the same check. It must fail on both reset pins and on
# nothing else: every other row of the view keeps its figure, and the target
# fails unless the two view tables agree on every row but the reset pins'.
VIEWS_BEFORE_DIR := $(NEGATIVE_DIR)/views_before
VIEWS_BEFORE_LEVELS := $(VIEWS_CHECK_LEVELS)

define views_before_level
$(VIEWS_BEFORE_DIR)/$(1)/top_%.v: $(2)/model/$(1)_%.model.lib handoff/compare_views.py
	mkdir -p $$(@D)
	python3 handoff/compare_views.py top $$< $$@

$(VIEWS_BEFORE_DIR)/$(1)/view_%.tsv: $(2)/model/$(1)_%.model.lib $(VIEWS_BEFORE_DIR)/$(1)/top_%.v handoff/compare_views.tcl
	$$(call views_at_top,$$*,$$<,$$(word 2,$$^),$(3),$$@,$$(@D)/view_$$*.log)

.PHONY: views-check-before-$(1)
views-check-before-$(1): $$($(1)_VIEWS_TABLES) $(VIEWS_CHECK_CORNERS:%=$(VIEWS_BEFORE_DIR)/$(1)/view_%.tsv) | $(NEGATIVE_DIR)
	@for corner in $(VIEWS_CHECK_CORNERS); do \
	  if ! diff <(grep -Ev '^(rst_n|csr_aresetn)' $(VIEWS_BEFORE_DIR)/$(1)/view_$$$$corner.tsv) \
	            <(grep -Ev '^(rst_n|csr_aresetn)' $$($(1)_VIEWS_CHECK)/view_$$$$corner.tsv) > /dev/null; then \
	    echo "NOT CAUGHT: rows other than the reset pins' differ between the views at $$$$corner"; exit 1; fi; \
	done; echo "rows other than the reset pins' equal in both views at $(VIEWS_CHECK_CORNERS)"
	$$(call expect_failure,views_before_$(1),rows differ .* ports csr_aresetn.*rst_n,python3 handoff/compare_views.py \
	  compare --level $(1) --tolerance-ps $(VIEWS_CHECK_TOLERANCE_PS) $(HANDOFF_RESET_PINS:%=--reset-pin %) \
	  $(foreach corner,$(VIEWS_CHECK_CORNERS),--corner $(corner) $$($(1)_VIEWS_CHECK)/flat_$(corner).tsv \
	    $(VIEWS_BEFORE_DIR)/$(1)/view_$(corner).tsv))
	@! grep '^  over tolerance' $(NEGATIVE_DIR)/views_before_$(1).out | grep -Ev ' (rst_n|csr_aresetn)(@[0-9.]+ps)? ' || \
	  { echo "NOT CAUGHT: a port other than the reset pins differs"; exit 1; }
endef

$(eval $(call views_before_level,mxu_seq,$(BASE_HANDOFF_DIR),$(BASE_HANDOFF_PERIOD)))
$(eval $(call views_before_level,mxu_seq_eco,$(ECO_HANDOFF_DIR),$(ECO_HANDOFF_PERIOD)))
$(eval $(call views_before_level,mxu_seq_1ghz,$(GHZ_HANDOFF_DIR),$(GHZ_HANDOFF_PERIOD)))
$(eval $(call views_before_level,mxu_seq_w256,$(W256_HANDOFF_DIR),$(W256_HANDOFF_PERIOD)))
$(eval $(call views_before_level,mxu_seq_w256_m1,$(M1_HANDOFF_DIR),$(M1_HANDOFF_PERIOD)))
$(eval $(call views_before_level,mxu_seq_w256_b2,$(B2_HANDOFF_DIR),$(B2_HANDOFF_PERIOD)))

.PHONY: views-check-before
views-check-before:
	@failed=""; \
	for level in $(VIEWS_BEFORE_LEVELS); do \
	  echo "== views-check-before-$$level"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-before-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "not caught:$$failed"; exit 1; fi

# The low-power revision came after the recovery arcs, so it has no views
# before them and joins the check's levels here.
$(eval $(call views_check_level,mxu_seq_lp,$(LP_HANDOFF_DIR),$(LP_HANDOFF_PERIOD)))
$(eval $(call views_check_level,mxu_seq_narrow,$(NARROW_HANDOFF_DIR),$(NARROW_HANDOFF_PERIOD)))
