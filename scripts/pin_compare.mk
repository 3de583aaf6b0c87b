# PIN COMPARISON
# The narrower outline's pins against the first stepping's routed DEF: east
# and west pins from their own edge, supply pin shapes and M9 stripes from the
# east edge.
PIN_COMPARE_DEF       ?= build/narrow/flow/results/6_final.def
PIN_COMPARE_REFERENCE ?= build/flow/results/6_final.def
PIN_COMPARE_DIR       ?= build/pin_compare
PIN_COMPARE           := python3 scripts/pin_compare.py

.PHONY: pin-compare pin-compare-negative

pin-compare:
	@$(PIN_COMPARE) $(PIN_COMPARE_DEF) --reference $(PIN_COMPARE_REFERENCE)

# NEGATIVE CASES
# Spoiled copies of the layout DEF: an east pin moved by one M4 track, a west
# pin moved by one site, a supply pin shape moved off every counterpart, and
# the same shape moved onto the other net's. The comparison must fail on that
# pin and nothing else, so the layout itself has to pass first. A copy is
# removed once it has failed as it must.
PIN_COMPARE_NEGATIVE    := $(PIN_COMPARE_DIR)/negative
PIN_COMPARE_EAST_PIN    ?= arr_wt_row[517]
PIN_COMPARE_WEST_PIN    ?= wt_data[100]
PIN_COMPARE_SUPPLY_PIN  ?= VDD

# Each case's verdict line, found by its start and then by the fixed text
# that names the spoiled pin.
PIN_COMPARE_LINE_track = east_pins  1 of [0-9]+ pins differ
PIN_COMPARE_NAME_track = : $(PIN_COMPARE_EAST_PIN) (y +
PIN_COMPARE_LINE_site  = west_pins  1 of [0-9]+ pins differ
PIN_COMPARE_NAME_site  = : $(PIN_COMPARE_WEST_PIN) (x from the edge +
PIN_COMPARE_LINE_shape = supply_pins  [^|]* has no counterpart; [^|;]* is missing \(dropped
PIN_COMPARE_NAME_shape = supply_pins  $(PIN_COMPARE_SUPPLY_PIN): 
PIN_COMPARE_LINE_net   = supply_pins  [^|]* stands over the first stepping's [^|;]*; [^|;]* is missing \(dropped
PIN_COMPARE_NAME_net   = supply_pins  $(PIN_COMPARE_SUPPLY_PIN): 

define pin_compare_expect
$(PIN_COMPARE) $(PIN_COMPARE_DEF) --spoil $(1) '$(2)' $(PIN_COMPARE_NEGATIVE)/$(1).def || exit 1; \
$(PIN_COMPARE) $(PIN_COMPARE_NEGATIVE)/$(1).def --reference $(PIN_COMPARE_REFERENCE) \
  > $(PIN_COMPARE_NEGATIVE)/$(1).out 2>&1; \
status=$$?; failures=$$(grep -c '^FAIL  ' $(PIN_COMPARE_NEGATIVE)/$(1).out); \
line=$$(grep -E "^FAIL  $(PIN_COMPARE_LINE_$(1))" $(PIN_COMPARE_NEGATIVE)/$(1).out | grep -F '$(PIN_COMPARE_NAME_$(1))'); \
if [ $$status -eq 1 ] && [ $$failures -eq 1 ] && [ -n "$$line" ]; then \
  echo "failed as it must: $$line"; rm $(PIN_COMPARE_NEGATIVE)/$(1).def; \
else echo "NOT CAUGHT, exit $$status, see $(PIN_COMPARE_NEGATIVE)/$(1).out"; exit 1; fi
endef

pin-compare-negative:
	@mkdir -p $(PIN_COMPARE_NEGATIVE)
	@$(PIN_COMPARE) $(PIN_COMPARE_DEF) --reference $(PIN_COMPARE_REFERENCE) > $(PIN_COMPARE_NEGATIVE)/layout.out 2>&1 || \
	  { echo "FAIL  cannot run: the layout itself does not pass, see $(PIN_COMPARE_NEGATIVE)/layout.out"; exit 1; }
	@$(call pin_compare_expect,track,$(PIN_COMPARE_EAST_PIN))
	@$(call pin_compare_expect,site,$(PIN_COMPARE_WEST_PIN))
	@$(call pin_compare_expect,shape,$(PIN_COMPARE_SUPPLY_PIN))
	@$(call pin_compare_expect,net,$(PIN_COMPARE_SUPPLY_PIN))
