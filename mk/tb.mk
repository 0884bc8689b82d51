# -----------------------------------------------------------------------------
# tb.mk  Testbench, random starts and mutants
# -----------------------------------------------------------------------------

bench: design.json
	signoff run signoff/ers_slice.toml -j 4 --only lock,design,bench --out $(BUILD)/signoff_bench

# Every bench run again from random initial state, one build for all seeds
BENCH_RANDOM_SEEDS ?= 2 7 9 10 14
BENCH_RANDOM_DIR   ?= $(BUILD)/bench_random

bench-random: design.json
	scripts/bench_random --work $(BENCH_RANDOM_DIR) --seeds "$(BENCH_RANDOM_SEEDS)" --jobs $(THREADS) \
	    --design design.json

mutants: design.json
	signoff run signoff/ers_slice.toml -j 4 --only mutants --out $(BUILD)/signoff_mutants

.PHONY: bench bench-random mutants
