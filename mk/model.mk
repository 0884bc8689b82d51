# -----------------------------------------------------------------------------
# model.mk  Murphi protocol models through rumur
# -----------------------------------------------------------------------------

MODEL_DIR     := $(BUILD)/model
MODEL_SOURCES := model/murphi/ers_link.m model/murphi/ers_pipeline.m
MODEL_THREADS := 2

# Sums wrap modulo the sequence space, so values need a signed type.
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --value-type int16_t

model: $(MODEL_SOURCES:model/murphi/%.m=$(MODEL_DIR)/%.result)

$(MODEL_DIR)/%.c: model/murphi/%.m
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
