# MURPHI MODELS
MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODELS := messages pipeline
# A state that no rule changes is reported as a deadlock. Both models return
# to reset after a finished program, so only a hang has no other successor.
RUMUR_FLAGS := --deadlock-detection stuttering --threads $(MODEL_THREADS) --counterexample-trace full

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier fails on an error, a deadlock, a liveness violation or five
# minutes of run time.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout 300 $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	grep -E '^[[:space:]]+[0-9]+ states, ' $@
