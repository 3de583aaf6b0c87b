# METAL-ONLY FIX OF THE DERIVATIVE
# The fix connects spare cells and ties of the derivative's routed database
# and routes the changed nets alone. A session on the database reconnects the
# spares and lists every net that gained or lost a pin, a scratch session
# read from its DEF holds every other net as special wiring and routes the
# list, and the list's wiring is spliced into the patched DEF. The final
# database, netlist, parasitics and GDS are made from that DEF.
METAL_DIR       ?= build/w256_m1
METAL_START     ?= build/w256/flow/results/6_final.odb
METAL_START_DEF ?= $(METAL_START:.odb=.def)
METAL_START_GDS ?= $(METAL_START:.odb=.gds)
METAL_THREADS   ?= 4
# The farthest that the gate of a register's input may stand from it (um).
METAL_REACH     ?= 95
# Beyond this distance (um) a group drives its farthest register through its buffer.
METAL_BUFFER_FROM ?= 80
METAL_WORK      := $(METAL_DIR)/fix
METAL_RESULTS   := $(METAL_DIR)/results
METAL_STAGING   := $(METAL_DIR)/staging
METAL_PERIOD_PS := 1150
METAL_MACROS    := fakeram7_256x256 fakeregfile_128x64
METAL_PLATFORM  := $(FLOW_HOME)/platforms/asap7
METAL_LEFS      := $(addprefix $(METAL_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(METAL_MACROS:%=%.lef))
METAL_PNR        = $(PNR_EXE) -no_init -no_splash -threads $(METAL_THREADS) -exit
METAL_ROUTE_ENV := METAL_FLOW_DIR=flow MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7
METAL_CORNERS   := SS FF
METAL_REGISTERS := 12
METAL_MODES     := func shift

# A stage writes into a staging folder, and each result replaces the last
# one only when its content differs, so that the stages after it are redone
# on new content and not on a new date. The stage's own target is a stamp.
metal_update = for file in $(2); do cmp -s $(1)/$$file $(3)/$$file || mv -f $(1)/$$file $(3)/$$file; done; rm -rf $(1)
metal_stamped = @test -f $@ || { echo "$@ is missing, with its stage's stamp in place: make metal-fix-clean"; exit 1; }

.PHONY: metal-fix metal-fix-timing metal-fix-masks metal-fix-except metal-fix-negative metal-fix-clean

metal-fix: $(METAL_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.spef \
    $(METAL_DIR)/timing.txt $(METAL_DIR)/start/timing.txt $(METAL_DIR)/mask_layers.txt
	@echo "spares"; column -t -s "$$(printf '\t')" $(METAL_WORK)/spares.tsv | sed 's/^/  /'
	@grep -h "^METAL" $(METAL_WORK)/fix.log $(METAL_WORK)/route.log | sed 's/^METAL /  /'
	@echo "wires of the changed nets"; sed 's/^/  /' $(METAL_DIR)/wires.txt
	@$(MAKE) --no-print-directory metal-fix-timing metal-fix-masks

# SPARES AND TIES
METAL_FIX_FILES := patched.def patched.odb nets.txt spares.tsv dont_touch.txt

$(METAL_WORK)/fix.stamp: $(METAL_START) eco/metal_fix.tcl
	rm -rf $(METAL_STAGING)
	mkdir -p $(METAL_WORK) $(METAL_STAGING)
	METAL_START=$(METAL_START) METAL_OUT=$(METAL_STAGING) METAL_REACH=$(METAL_REACH) METAL_BUFFER_FROM=$(METAL_BUFFER_FROM) \
	  $(METAL_PNR) eco/metal_fix.tcl > $(METAL_WORK)/fix.log 2>&1 || \
	  { tail -20 $(METAL_WORK)/fix.log; exit 1; }
	grep "^METAL" $(METAL_WORK)/fix.log
	$(call metal_update,$(METAL_STAGING),$(METAL_FIX_FILES),$(METAL_WORK))
	touch $@

$(METAL_FIX_FILES:%=$(METAL_WORK)/%): $(METAL_WORK)/fix.stamp
	$(metal_stamped)

# ROUTING OF THE CHANGED NETS
# Stops on any violation that the router leaves and on a net of the list
# left without wires.
$(METAL_WORK)/route.stamp: $(METAL_WORK)/patched.def $(METAL_WORK)/nets.txt eco/metal_route.tcl flow/fastroute.tcl
	rm -rf $(METAL_STAGING)
	mkdir -p $(METAL_STAGING)
	METAL_LEFS="$(METAL_LEFS)" METAL_DEF=$(METAL_WORK)/patched.def METAL_NETS=$(METAL_WORK)/nets.txt \
	  METAL_OUT=$(METAL_STAGING) $(METAL_ROUTE_ENV) $(METAL_PNR) eco/metal_route.tcl > $(METAL_WORK)/route.log 2>&1 || \
	  { tail -20 $(METAL_WORK)/route.log; exit 1; }
	grep "^METAL" $(METAL_WORK)/route.log
	mv -f $(METAL_STAGING)/*.rpt $(METAL_WORK)/
	$(call metal_update,$(METAL_STAGING),route.def,$(METAL_WORK))
	touch $@

$(METAL_WORK)/route.def: $(METAL_WORK)/route.stamp
	$(metal_stamped)

# SPLICE
# The final DEF is the patched DEF with the list's nets from the scratch
# session. It is then held to the start: any change outside the list stops
# the fix, and the wire of the list is given by layer.
$(METAL_WORK)/splice.stamp: $(METAL_WORK)/patched.def $(METAL_WORK)/route.def $(METAL_WORK)/nets.txt eco/metal_splice.py
	rm -rf $(METAL_STAGING)
	mkdir -p $(METAL_STAGING) $(METAL_RESULTS)
	python3 eco/metal_splice.py splice $(METAL_WORK)/patched.def $(METAL_WORK)/route.def $(METAL_WORK)/nets.txt \
	  $(METAL_STAGING)/6_final.def
	python3 eco/metal_splice.py compare $(METAL_START_DEF) $(METAL_STAGING)/6_final.def $(METAL_WORK)/nets.txt \
	  > $(METAL_STAGING)/wires.txt || { cat $(METAL_STAGING)/wires.txt; exit 1; }
	tail -1 $(METAL_STAGING)/wires.txt
	mv -f $(METAL_STAGING)/wires.txt $(METAL_DIR)/wires.txt
	$(call metal_update,$(METAL_STAGING),6_final.def,$(METAL_RESULTS))
	touch $@

$(METAL_RESULTS)/6_final.def $(METAL_DIR)/wires.txt: $(METAL_WORK)/splice.stamp
	$(metal_stamped)

# FINAL DATABASE AND NETLIST
$(METAL_WORK)/final.stamp: $(METAL_RESULTS)/6_final.def $(METAL_WORK)/dont_touch.txt eco/metal_final.tcl
	rm -rf $(METAL_STAGING)
	mkdir -p $(METAL_STAGING)
	METAL_LEFS="$(METAL_LEFS)" METAL_DEF=$(METAL_RESULTS)/6_final.def METAL_DONT_TOUCH=$(METAL_WORK)/dont_touch.txt \
	  METAL_OUT=$(METAL_STAGING) $(METAL_PNR) eco/metal_final.tcl > $(METAL_WORK)/final.log 2>&1 || \
	  { tail -20 $(METAL_WORK)/final.log; exit 1; }
	$(call metal_update,$(METAL_STAGING),6_final.odb 6_final.v,$(METAL_RESULTS))
	touch $@

$(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.v: $(METAL_WORK)/final.stamp
	$(metal_stamped)

# PARASITICS
# Extracted from the DEF as the sign-off extracts it, for the fix and for the
# start; ASAP7 has one set of rules, so one file serves every corner. The
# writer's date is cleared, so that the same wires give the same file.
define metal_extract
$(2): $(1) flow/extract.tcl
	mkdir -p $$(@D)
	EXTRACT_LEFS="$(METAL_LEFS)" EXTRACT_DEF=$(1) EXTRACT_CORNER=SS EXTRACT_RULES=$(METAL_PLATFORM)/rcx_patterns.rules \
	  EXTRACT_SPEF=$$@.tmp $$(EXTRACT_EXE) -no_init -no_splash -threads $(METAL_THREADS) -exit flow/extract.tcl \
	  > $$(@D)/extract.log 2>&1 || { tail -20 $$(@D)/extract.log; exit 1; }
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $$@.tmp
	cmp -s $$@.tmp $$@ && rm $$@.tmp || mv $$@.tmp $$@
endef
$(eval $(call metal_extract,$(METAL_RESULTS)/6_final.def,$(METAL_RESULTS)/6_final.spef))
$(eval $(call metal_extract,$(METAL_START_DEF),$(METAL_DIR)/start/6_final.spef))

# GDS
# The stock flow's merge streams the final DEF from its own results folder,
# with the technology file that it writes for that folder, so that the LEFs
# that the DEF's vias come from are found.
METAL_FLOW_WORK := $(METAL_DIR)/flow
METAL_FLOW_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/w256/config.mk WORK_HOME=$(abspath $(METAL_FLOW_WORK)) \
	RESULTS_DIR=$(abspath $(METAL_RESULTS)) LOG_DIR=$(abspath $(METAL_FLOW_WORK))/logs \
	REPORTS_DIR=$(abspath $(METAL_FLOW_WORK))/reports OBJECTS_DIR=$(abspath $(METAL_FLOW_WORK))/objects NUM_CORES=$(METAL_THREADS)

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	mkdir -p $(METAL_FLOW_WORK)/logs $(METAL_FLOW_WORK)/reports $(METAL_FLOW_WORK)/objects
	$(METAL_FLOW_MAKE) do-gds > $(METAL_WORK)/gds.log 2>&1 || { tail -20 $(METAL_WORK)/gds.log; exit 1; }
	test $@ -nt $<

# PICTURE
# The fix's layout drawn as the flow draws its final one, for the close-up
# of make spare-map.
$(METAL_DIR)/final.png: $(METAL_RESULTS)/6_final.def flow/save_image.tcl
	mkdir -p $(METAL_FLOW_WORK)/logs $(METAL_FLOW_WORK)/reports $(METAL_FLOW_WORK)/objects
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	  $(METAL_FLOW_MAKE) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/save_image.tcl) RUN_LOG_NAME_STEM=6_image > $(METAL_WORK)/image.log 2>&1 || \
	  { tail -20 $(METAL_WORK)/image.log; exit 1; }

# TIMING
# In both modes at SS and FF: the whole design's worst slack, on the start
# and on the fix, and the fix's own paths, which all end at the registers
# behind its XOR gates.
define metal_timing
$(1)/timing.txt: $(2) $(3) $(4) eco/metal_timing.tcl eco/read_design.tcl constraints/mxu_seq_func.sdc \
    constraints/mxu_seq_shift.sdc
	mkdir -p $(1)/timing
	for corner in $(METAL_CORNERS); do \
	  for mode in $(METAL_MODES); do \
	    CLK_PERIOD_PS=$(METAL_PERIOD_PS) ECO_MACROS="$(METAL_MACROS)" ECO_DB=$(2) ECO_SPEF=$(3) \
	      ECO_SDC=constraints/mxu_seq_$$$$mode.sdc ECO_MODE=$$$$mode ECO_CORNER=$$$$corner \
	      $(if $(4),METAL_SPARES=$(4)) ECO_REPORT=$(1)/timing/$$$${mode}_$$$$corner \
	      $$(METAL_PNR) eco/metal_timing.tcl > $(1)/timing/$$$${mode}_$$$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	for corner in $(METAL_CORNERS); do \
	  for mode in $(METAL_MODES); do \
	    grep -c "^SLACK $$$$mode $$$$corner" $(1)/timing/$$$${mode}_$$$$corner.log | grep -qx 2 || \
	      { echo "no slack from $(1)/timing/$$$${mode}_$$$$corner.log"; exit 1; }; \
	    $(if $(4),grep -c "^PATH $$$$mode $$$$corner" $(1)/timing/$$$${mode}_$$$$corner.log | grep -qx $(METAL_REGISTERS) || \
	      { echo "not $(METAL_REGISTERS) paths of the fix in $(1)/timing/$$$${mode}_$$$$corner.log"; exit 1; };) \
	  done; \
	done
	cat $(1)/timing/*.log | grep -E "^(SLACK|PATH|ELECTRICAL)" | sort -k1,1r -k2,2 -k3,3r > $$@
endef
$(eval $(call metal_timing,$(METAL_DIR),$(METAL_RESULTS)/6_final.odb,$(METAL_RESULTS)/6_final.spef,$(METAL_WORK)/spares.tsv))
$(eval $(call metal_timing,$(METAL_DIR)/start,$(METAL_START),$(METAL_DIR)/start/6_final.spef,))

metal-fix-timing: $(METAL_DIR)/timing.txt $(METAL_DIR)/start/timing.txt
	@echo "whole design, worst slack in ps: start, fix"
	@join <(grep "^SLACK" $(METAL_DIR)/start/timing.txt | awk '{print $$2 "_" $$3 "_" $$4, $$NF}' | sort) \
	  <(grep "^SLACK" $(METAL_DIR)/timing.txt | awk '{print $$2 "_" $$3 "_" $$4, $$NF}' | sort) | tr _ ' ' | \
	  column -t | sed 's/^/  /'
	@echo "paths of the fix, slack in ps"; grep "^PATH" $(METAL_DIR)/timing.txt | cut -d' ' -f2- | column -t | sed 's/^/  /'

# MASKS
# The GDS layers on which the fix differs from the start. Every one must be
# a metal or via layer above the cells (M1 to M9, V1 to V9), and each via
# layer must keep its area within 1%, which a DEF streamed without its via
# definitions would not.
$(METAL_DIR)/mask_layers.txt: $(METAL_START_GDS) $(METAL_RESULTS)/6_final.gds scripts/mask_layers.py
	$(KLAYOUT_PYTHON) scripts/mask_layers.py $(METAL_START_GDS) $(METAL_RESULTS)/6_final.gds --top mxu_seq \
	  --names $(ECO_LAYER_NAMES) > $@.tmp
	mv $@.tmp $@

METAL_MASK_CHECK = awk 'NR > 1 && $$1 ~ /^[0-9]+\/[0-9]+$$/ { \
	    changed = $$NF > 0; layer = $$2; before = $$(NF - 2); after = $$(NF - 1); \
	    if (changed && layer !~ /^[MV][1-9]$$/) { print "FAIL  base layer " $$1 " " layer " changed"; failed = 1 } \
	    if (layer ~ /^V[1-9]$$/ && $$3 == "drawing" && (after < 0.99 * before || after > 1.01 * before)) { \
	      print "FAIL  via layer " layer " area " before " um2 at the start, " after " um2 in the fix"; failed = 1 } \
	    if (changed) { list = list " " layer "(" $$1 ")" } } \
	  END { if (failed) exit 1; print "PASS  layers changed:" list ", all metal or via" }'

metal-fix-masks: $(METAL_DIR)/mask_layers.txt
	@cat $<
	@$(METAL_MASK_CHECK) $<

# FROZEN CHECK'S LIST
# The fix's nets as the sign-off configuration names them under [frozen].
metal-fix-except: $(METAL_WORK)/nets.txt
	@echo "except = [$$(sed 's/.*/"&"/' $< | paste -sd, | sed 's/,/, /g')]"

# NEGATIVE CASES
# Each stop of the fix must stop it: a router violation, left by a supply
# wire laid over the middle of the fix's first spare in a copy of the patched
# DEF; a net of the list without wires, in a copy of the routed DEF; a net
# outside the list moved by 36 nm, in a copy of the final DEF; and a via
# layer lost from a copy of the mask report.
METAL_NEGATIVE := $(METAL_DIR)/negative

# Arguments: the stage folder with patched.def, route.def and nets.txt, a
# table whose second line has a new or reconnected cell's place in um, the
# final DEF, the start DEF, the negative folder, the compare options, and
# the table's x and y columns.
define route_negative
rm -rf $(5)
mkdir -p $(5)/route
@awk -F '\t' 'NR == 2 { x = int($$$(7) * 1000); y = int($$$(8) * 1000); \
    printf "      NEW M1 150 ( %d %d ) ( %d %d )\n", x - 200, y, x + 200, y }' $(2) > $(5)/ground.txt
@awk -v extra="$$(cat $(5)/ground.txt)" '{ print } \
    special && !done && /^ +\+ ROUTED / { print extra; done = 1 } /^SPECIALNETS / { special = 1 }' \
  $(1)/patched.def > $(5)/blocked.def
@METAL_LEFS="$(METAL_LEFS)" METAL_DEF=$(5)/blocked.def METAL_NETS=$(1)/nets.txt \
  METAL_OUT=$(5)/route $(METAL_ROUTE_ENV) $(METAL_PNR) eco/metal_route.tcl \
  > $(5)/route.log 2>&1; status=$$?; line=$$(grep "^METAL violations [1-9]" $(5)/route.log); \
  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it must: $$line"; \
  else echo "NOT CAUGHT, exit $$status, see $(5)/route.log"; exit 1; fi
@net=$$(head -1 $(1)/nets.txt); \
  awk -v net="$$net" '$$1 == "-" && $$2 == net { inside = 1 } \
    inside && /\+ ROUTED/ { last = /;$$/; sub(/ *\+ ROUTED.*/, " ;"); print; inside = 0; skip = !last; next } \
    skip && /;$$/ { skip = 0; next } skip { next } { print }' $(1)/route.def > $(5)/unrouted.def; \
  python3 eco/metal_splice.py splice $(1)/patched.def $(5)/unrouted.def $(1)/nets.txt \
  $(5)/unrouted_final.def > $(5)/unrouted.out 2>&1; status=$$?; \
  line=$$(grep "^FAIL  $$net is not routed" $(5)/unrouted.out); \
  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it must: $$line"; \
  else echo "NOT CAUGHT, exit $$status, see $(5)/unrouted.out"; exit 1; fi
@awk 'FNR == NR { listed[$$1] = 1; next } /^NETS / { nets = 1 } nets && $$1 == "-" { name = $$2 } \
    nets && !done && !(name in listed) && $$2 == "ROUTED" && $$3 == "M2" && $$10 == "*" { \
      $$5 += 36; $$9 += 36; done = 1 } { print }' $(1)/nets.txt $(3) > $(5)/moved.def
@python3 eco/metal_splice.py compare $(6) $(4) $(5)/moved.def $(1)/nets.txt \
  > $(5)/moved.out 2>&1; status=$$?; line=$$(grep "^FAIL  net .* is not in the fix's list and changed" \
  $(5)/moved.out); \
  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it must: $$line"; \
  else echo "NOT CAUGHT, exit $$status, see $(5)/moved.out"; exit 1; fi
endef

metal-fix-negative: $(METAL_WORK)/route.def $(METAL_RESULTS)/6_final.def $(METAL_DIR)/mask_layers.txt
	$(call route_negative,$(METAL_WORK),$(METAL_WORK)/spares.tsv,$(METAL_RESULTS)/6_final.def,$(METAL_START_DEF),$(METAL_NEGATIVE),,5,6)
	@awk '$$2 == "V2" && $$3 == "drawing" { $$(NF - 1) = $$(NF - 1) * 0.5 } { print }' $(METAL_DIR)/mask_layers.txt \
	  > $(METAL_NEGATIVE)/mask_layers.txt
	@$(METAL_MASK_CHECK) $(METAL_NEGATIVE)/mask_layers.txt > $(METAL_NEGATIVE)/masks.out 2>&1; status=$$?; \
	  line=$$(grep "^FAIL  via layer V2" $(METAL_NEGATIVE)/masks.out); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it must: $$line"; \
	  else echo "NOT CAUGHT, exit $$status, see $(METAL_NEGATIVE)/masks.out"; exit 1; fi

metal-fix-clean:
	rm -rf $(METAL_WORK) $(METAL_RESULTS) $(METAL_STAGING) $(METAL_NEGATIVE) $(METAL_FLOW_WORK) $(METAL_DIR)/timing \
	  $(METAL_DIR)/start $(METAL_DIR)/wires.txt $(METAL_DIR)/timing.txt $(METAL_DIR)/mask_layers.txt
