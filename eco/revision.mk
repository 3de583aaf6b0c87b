# METAL FIX OF THE DERIVATIVE: REVISION REGISTER
# The fix's RTL is a copy of the derivative's with eco/revision.patch applied.
# The copy is made again at every call, but a file of it is replaced only when
# its content differs, so that synthesis and the benches are redone when the
# patch or a source changes and not when a date does.
M1_DIR := build/w256_m1
REVISION_PATCH := eco/revision.patch
REVISION_SOURCES := $(shell jq -r '.files[]' design_w256.json)
REVISION_RTL := $(REVISION_SOURCES:%=$(M1_DIR)/%)

# Each call patches in a staging folder of its own, so that make calls side
# by side never share one. Arguments: the copy's folder and its patches, in
# the order they apply.
define patched_copy
@mkdir -p $(1)
@staging=$$(mktemp -d $(1)/patched.XXXXXX); status=0; \
cp --parents $(REVISION_SOURCES) $$staging || status=1; \
for patch in $(2); do \
  [ $$status -eq 0 ] || break; \
  patch -p1 -s -F0 --no-backup-if-mismatch -d $$staging < $$patch || status=1; \
done; \
for file in $(REVISION_SOURCES); do \
  [ $$status -eq 0 ] || break; \
  cmp -s $$staging/$$file $(1)/$$file && continue; \
  echo "patched copy: $(1)/$$file changed"; \
  install -D -m 644 $$staging/$$file $(1)/$$file || status=1; \
done; \
rm -rf $$staging; exit $$status
endef

$(REVISION_RTL) &: $(REVISION_PATCH) $(REVISION_SOURCES) revision-always
	$(call patched_copy,$(M1_DIR),$(REVISION_PATCH))

revision-always:

# The fix's variables of the make rules, as W256_VARS are the derivative's.
M1_VARS := DESIGN_JSON=design_w256_m1.json SYNTH_DIR=$(M1_DIR)/synth BENCH_DIR=$(M1_DIR)/bench \
	CHECKS_LEVEL=mxu_seq_w256_m1 EQ_NAME=w256_m1-synth

.PHONY: m1-rtl m1-synth m1-equiv m1-bench m1-revision-bench m1-revision-netlists signoff-ci-m1

m1-rtl: $(REVISION_RTL)

m1-synth m1-equiv m1-bench: m1-%: m1-rtl
	$(MAKE) --no-print-directory $* $(M1_VARS)

# REVISION BENCH
# The register's own bench, on the patched RTL and on the fix's netlists, in
# the four-state simulator with the kit's cell models. The synthesized and the
# final netlist are read as they are: a missing one fails, and no flow step is
# started from here.
REVISION_FINAL_NETLIST ?= $(M1_DIR)/results/6_final.v
REVISION_NETLISTS ?= $(M1_DIR)/synth/mxu_seq.v $(REVISION_FINAL_NETLIST)
REVISION_BENCH = python3 scripts/revision_bench.py --simulator "$(CHECK_SIMULATOR)" $(MODEL_ARGS)

m1-revision-bench m1-revision-netlists: m1-rtl
	$(MAKE) --no-print-directory revision-$(@:m1-revision-%=%) $(M1_VARS)

.PHONY: revision-bench revision-netlists
revision-bench: $(CELL_ALIASES)
	$(call run_check,revision_rtl$(CHECKS_SUFFIX),$(REVISION_BENCH) --work $(CHECKS_DIR)/revision_rtl \
	  $(DESIGN_JSON))

revision-netlists: $(CELL_ALIASES)
	$(call run_check,revision_netlists$(CHECKS_SUFFIX),$(REVISION_BENCH) --work $(CHECKS_DIR)/revision_netlists \
	  $(REVISION_NETLISTS))

# SIGN-OFF OF THE FIX'S FUNCTION
signoff-ci-m1: m1-rtl
	signoff run signoff/mxu_seq_w256_m1.toml --only lock,design,bench -j 8 --out build/signoff/ci-m1
