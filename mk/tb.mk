# -----------------------------------------------------------------------------
# tb.mk  Testbench and mutants through signoff
# -----------------------------------------------------------------------------

bench:
	signoff run signoff/ers_slice.toml -j 4 --only lock,design,bench --out $(BUILD)/signoff_bench

mutants:
	signoff run signoff/ers_slice.toml -j 4 --only mutants --out $(BUILD)/signoff_mutants

.PHONY: bench mutants
