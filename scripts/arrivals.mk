# PORT REGISTER ARRIVALS
# The mean clock arrival at each edge's port registers of a routed database,
# at SS, TT and FF, against the first stepping's. A drop-in must land within
# ARRIVALS_TOLERANCE_PS at every edge and corner, because the chip clocks the
# neighbors' port registers at the first stepping's arrivals. Both databases
# are extracted from their DEFs as the sign-off extracts them, so that the
# figures are the sign-off's own. ARRIVALS_WIRES = estimate times both on the
# flow's estimated wires instead, the first stepping after global routing, for
# a trial before detailed routing. The estimate misses the extraction by a few
# ps, and not by the same amount in both layouts, so only the extracted
# comparison decides.
ARRIVALS_WIRES        ?= extract
ARRIVALS_REFERENCE_DB ?= build/flow/results/$(if $(filter estimate,$(ARRIVALS_WIRES)),5_1_grt,6_final).odb
ARRIVALS_DB           ?= build/w256/flow/results/6_final.odb
ARRIVALS_NAME         ?= mxu_seq_w256
ARRIVALS_TOLERANCE_PS ?= 5
ARRIVALS_DIR          ?= build/arrivals
ARRIVALS_SDC          ?= constraints/mxu_seq_func.sdc
ARRIVALS_CORNERS      := SS TT FF
ARRIVALS_MACROS       := $(sort $(shell jq -r '.macros[]' design.json design_w256.json))
ARRIVALS_LEFS          = $(CELL_LEFS) $(ARRIVALS_MACROS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef)
ARRIVALS_PNR           = timeout 600 $(PNR_EXE) -no_init -no_splash -threads 4 -exit scripts/port_arrivals.tcl

# One database into a folder: its wires, then one session for each corner.
# Arguments: database, folder, wires (extract or estimate).
define measure_arrivals
mkdir -p $(2); rm -f $(2)/*.log $(2)/*.spef; \
if [ ! -f $(1) ]; then echo "FAIL  cannot run: no database $(1)"; exit 1; fi; \
spef=estimate; \
if [ "$(3)" != estimate ]; then \
  spef=$(2)/extracted.spef; \
  [ -f $(basename $(1)).def ] || { echo "FAIL  cannot run: no DEF beside $(1)"; exit 1; }; \
  EXTRACT_LEFS="$(ARRIVALS_LEFS)" EXTRACT_DEF=$(basename $(1)).def EXTRACT_CORNER=SS EXTRACT_RULES=$(RC_RULES_SS) \
    EXTRACT_SPEF=$$spef timeout 600 $(EXTRACT_EXE) -no_init -no_splash -threads 4 -exit flow/extract.tcl \
    > $(2)/extract.log 2>&1 && [ -s $$spef ] || { echo "FAIL  cannot run: extraction of $(1), see $(2)/extract.log"; exit 1; }; \
fi; \
sessions=""; \
for corner in $(ARRIVALS_CORNERS); do \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ARRIVAL_RC_TCL=$(FLOW_SCRIPTS)/parasitics.tcl \
  ARRIVAL_DB=$(1) ARRIVAL_SPEF=$$spef ARRIVAL_SDC=$(ARRIVALS_SDC) ARRIVAL_CORNER=$$corner \
    $(ARRIVALS_PNR) > $(2)/arrivals_$$corner.log 2>&1 & sessions="$$sessions $$!"; \
done; \
status=0; for session in $$sessions; do wait $$session || status=1; done; \
for corner in $(ARRIVALS_CORNERS); do \
  grep -q '^ARRIVALS ' $(2)/arrivals_$$corner.log || { grep -h '^FAIL' $(2)/arrivals_$$corner.log; \
    echo "FAIL  cannot run: no arrivals of $(1) at $$corner, see $(2)/arrivals_$$corner.log"; status=1; }; \
done; \
[ $$status -eq 0 ] || exit 1
endef

# Rows of both sides by edge, clock and corner, the difference and its
# verdict. The rows of every register of a clock are shown for reference and
# not judged. A row on one side only, or a corner with no rows, cannot be
# compared and fails.
define compare_arrivals
awk -v tolerance=$(ARRIVALS_TOLERANCE_PS) -v corners="$(ARRIVALS_CORNERS)" -v name=$(ARRIVALS_NAME) -v reference=$(1)/ ' \
  FNR == 1 { side = index(FILENAME, reference) == 1 ? "reference" : "design" } \
  $$1 ~ /^(SS|TT|FF)$$/ && NF == 7 { \
    key = $$2 " " $$3; if (!(key in seen)) { seen[key] = 1; order[++count] = key } \
    mean[side, key, $$1] = $$5; found[side, $$1] = 1 } \
  END { \
    printf "%-6s %-8s %-6s %10s %14s %11s  %s\n", "edge", "clock", "corner", "first", name, "difference", "verdict"; \
    failed = 0; judged = 0; worst = 0; worst_row = "none"; \
    corner_count = split(corners, corner_list, " "); \
    for (i = 1; i <= count; i++) { \
      split(order[i], parts, " "); \
      for (c = 1; c <= corner_count; c++) { \
        corner = corner_list[c]; \
        if (!(("reference", order[i], corner) in mean) || !(("design", order[i], corner) in mean)) { \
          printf "%-6s %-8s %-6s  measured on one side only\n", parts[1], parts[2], corner; failed++; continue } \
        difference = mean["design", order[i], corner] - mean["reference", order[i], corner]; \
        verdict = "info"; \
        if (parts[1] != "all") { \
          judged++; verdict = (difference > tolerance || -difference > tolerance) ? "over" : "within"; \
          if (verdict == "over") failed++; \
          if (difference * difference > worst * worst) { worst = difference; worst_row = parts[1] " " parts[2] " at " corner } } \
        printf "%-6s %-8s %-6s %10.1f %14.1f %+11.1f  %s\n", parts[1], parts[2], corner, \
          mean["reference", order[i], corner], mean["design", order[i], corner], difference, verdict } } \
    for (c = 1; c <= corner_count; c++) \
      if (!(("reference", corner_list[c]) in found) || !(("design", corner_list[c]) in found)) { \
        print "no arrivals at " corner_list[c]; failed++ } \
    if (judged == 0) { print "no edge compared"; failed++ } \
    printf "%s  %d of %d edge means over %s ps, farthest %+.1f ps (%s)\n", failed ? "FAIL" : "PASS", failed, judged, \
      tolerance, worst, worst_row; \
    exit failed ? 1 : 0 }' $(1)/arrivals_*.log $(2)/arrivals_*.log
endef

.PHONY: port-arrivals port-arrivals-negative

port-arrivals:
	@$(call measure_arrivals,$(ARRIVALS_REFERENCE_DB),$(ARRIVALS_DIR)/reference,$(ARRIVALS_WIRES))
	@$(call measure_arrivals,$(ARRIVALS_DB),$(ARRIVALS_DIR)/$(ARRIVALS_NAME),$(ARRIVALS_WIRES))
	@echo "mean clock arrival at the port registers, ps: first stepping $(ARRIVALS_REFERENCE_DB) against" \
	  "$(ARRIVALS_NAME) $(ARRIVALS_DB)"
	@grep -h '^ARRIVALS ' $(ARRIVALS_DIR)/reference/arrivals_*.log $(ARRIVALS_DIR)/$(ARRIVALS_NAME)/arrivals_*.log | \
	  sed 's/^ARRIVALS /  /'
	@$(call compare_arrivals,$(ARRIVALS_DIR)/reference,$(ARRIVALS_DIR)/$(ARRIVALS_NAME))

# NEGATIVE CASES
# The comparison must fail on a tolerance of 0.1 ps, and must fail to run on
# a database cut short.
ARRIVALS_NEGATIVE_DIR := $(ARRIVALS_DIR)/negative

port-arrivals-negative:
	@mkdir -p $(ARRIVALS_NEGATIVE_DIR)
	@$(MAKE) --no-print-directory port-arrivals ARRIVALS_TOLERANCE_PS=0.1 ARRIVALS_DIR=$(ARRIVALS_NEGATIVE_DIR)/tolerance \
	  > $(ARRIVALS_NEGATIVE_DIR)/tolerance.out 2>&1; status=$$?; \
	line=$$(grep -E '^FAIL  [1-9][0-9]* of [0-9]+ edge means over 0.1 ps' $(ARRIVALS_NEGATIVE_DIR)/tolerance.out); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it must: $$line"; \
	else echo "NOT CAUGHT, exit $$status, see $(ARRIVALS_NEGATIVE_DIR)/tolerance.out"; exit 1; fi
	@head -c 1000000 $(ARRIVALS_DB) > $(ARRIVALS_NEGATIVE_DIR)/spoiled.odb
	@cp $(basename $(ARRIVALS_DB)).def $(ARRIVALS_NEGATIVE_DIR)/spoiled.def
	@$(MAKE) --no-print-directory port-arrivals ARRIVALS_DB=$(ARRIVALS_NEGATIVE_DIR)/spoiled.odb \
	  ARRIVALS_DIR=$(ARRIVALS_NEGATIVE_DIR)/spoiled > $(ARRIVALS_NEGATIVE_DIR)/spoiled.out 2>&1; status=$$?; \
	line=$$(grep -E '^FAIL  cannot run' $(ARRIVALS_NEGATIVE_DIR)/spoiled.out | head -1); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it must: $$line"; \
	else echo "NOT CAUGHT, exit $$status, see $(ARRIVALS_NEGATIVE_DIR)/spoiled.out"; exit 1; fi
