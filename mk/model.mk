# -----------------------------------------------------------------------------
# model.mk  Murphi protocol models through rumur
# -----------------------------------------------------------------------------

MODEL_DIR     := $(BUILD)/model
MODEL_SRC     := model/murphi
MODEL_SOURCES := $(MODEL_SRC)/ers_link.m $(MODEL_SRC)/ers_pipeline.m
MODEL_THREADS := 2

# Sums wrap modulo the sequence space, so values need a signed type.
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --value-type int16_t

model: $(MODEL_SOURCES:$(MODEL_SRC)/%.m=$(MODEL_DIR)/%.result)

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when it finishes within five minutes and prints its
# clean status line. A time-out or a missing line is a failure.
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.verifier
	@rm -f $@
	timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	grep -A3 -E '^(Status|State Space Explored)' $(MODEL_DIR)/$*.log | grep -v '^--$$'; \
	test $$status -eq 0 || { echo "$*: verifier exit $$status"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -E '[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log > $@

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

# =============================================================================
# Bad inputs
# =============================================================================
# Each case edits the link model so that a known rule is broken. The run must
# end with an error, else the model no longer sees that fault.
MODEL_CASES := $(wildcard tests/cases/murphi_*.sed)

model-cases: $(MODEL_SRC)/ers_link.m
	@mkdir -p $(MODEL_DIR)/cases
	@for case in $(MODEL_CASES); do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case $(MODEL_SRC)/ers_link.m > $(MODEL_DIR)/cases/$$name.m; \
	    if cmp -s $(MODEL_SRC)/ers_link.m $(MODEL_DIR)/cases/$$name.m; then \
	        echo "$$name: the edit matched nothing"; exit 1; \
	    fi; \
	    rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/cases/$$name.c $(MODEL_DIR)/cases/$$name.m || exit 1; \
	    cc -O2 -mcx16 -o $(MODEL_DIR)/cases/$$name $(MODEL_DIR)/cases/$$name.c -lpthread || exit 1; \
	    timeout 300 $(MODEL_DIR)/cases/$$name > $(MODEL_DIR)/cases/$$name.log 2>&1; \
	    if grep -q 'No error found' $(MODEL_DIR)/cases/$$name.log; then \
	        echo "$$name: no error found, the model missed the fault"; exit 1; \
	    fi; \
	    grep -m1 -E 'Assertion failed|Invariant|liveness|deadlock' $(MODEL_DIR)/cases/$$name.log | sed "s/^/$$name: /"; \
	done

.PHONY: model-cases
