# MACRO CLOCK GATES
# The low-power revision's macro clock pins, each with its gate, at SS and
# FF on the hand-off database and its extracted wires: arrival, slew and lead
# over the registers' mean, the gate's setup and hold, the macros' own setup
# and hold, and insertion and skew over every register and macro clock pin.
MACRO_CLOCKS_LEVEL ?= mxu_seq_lp
MACRO_CLOCKS_HANDOFF ?= build/handoff/$(MACRO_CLOCKS_LEVEL)
MACRO_CLOCKS_DIR ?= build/macro_clocks/$(MACRO_CLOCKS_LEVEL)
MACRO_CLOCKS_PNR = timeout 600 $(PNR_EXE) -no_init -no_splash -threads 4 -exit scripts/macro_clocks.tcl

define macro_clocks_run
mkdir -p $(MACRO_CLOCKS_DIR); status=0; \
for corner in SS FF; do \
  FLOW_HOME=$(FLOW_HOME) CLK_PERIOD_PS=1150 MACRO_CLOCKS_CORNER=$$corner \
    MACRO_CLOCKS_DB=$(MACRO_CLOCKS_HANDOFF)/$(MACRO_CLOCKS_LEVEL).odb MACRO_CLOCKS_SDC=constraints/mxu_seq_func.sdc \
    MACRO_CLOCKS_SPEF=$(MACRO_CLOCKS_HANDOFF)/$(MACRO_CLOCKS_LEVEL)_$$corner.spef \
    $(MACRO_CLOCKS_PNR) > $(MACRO_CLOCKS_DIR)/$$corner.log 2>&1 || status=1; \
  sed -n '/^macro clock pin/,$$p' $(MACRO_CLOCKS_DIR)/$$corner.log; \
  grep -q '^PASS  ' $(MACRO_CLOCKS_DIR)/$$corner.log || status=1; \
  grep -q '^\(PASS\|FAIL\)  ' $(MACRO_CLOCKS_DIR)/$$corner.log || \
    echo "FAIL  cannot run at $$corner, see $(MACRO_CLOCKS_DIR)/$$corner.log"; \
done; exit $$status
endef

.PHONY: macro-clocks macro-clocks-negative
macro-clocks:
	@$(call macro_clocks_run)

# The first stepping's macros hang on ungated buffers, and the report must
# fail there on the missing gates.
macro-clocks-negative:
	@$(MAKE) --no-print-directory macro-clocks MACRO_CLOCKS_LEVEL=mxu_seq \
	  MACRO_CLOCKS_DIR=build/macro_clocks/negative > build/macro_clocks/negative.out 2>&1; status=$$?; \
	line=$$(grep -m1 '^FAIL  0 gated macro clock pins at SS.*20 macro clock pins without a gate' build/macro_clocks/negative.out); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it must: $$line"; \
	else echo "NOT CAUGHT, exit $$status, see build/macro_clocks/negative.out"; exit 1; fi
