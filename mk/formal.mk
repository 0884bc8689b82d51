# -----------------------------------------------------------------------------
# formal.mk  Equivalence proofs of bridge mutants
# -----------------------------------------------------------------------------

FORMAL_DIR := $(BUILD)/formal

# Mutant 106 must be proved equivalent, and the same term stuck low must give
# a counterexample. A crash or an undecided proof of either case fails.
prove-bridge:
	@mkdir -p $(FORMAL_DIR)
	scripts/prove_equiv --mutant tests/cases/bridge_mutant_106.sed \
	    --work $(FORMAL_DIR)/bridge_mutant_106
	@scripts/prove_equiv --mutant tests/cases/bridge_mutant_106_low.sed \
	    --work $(FORMAL_DIR)/bridge_mutant_106_low; status=$$?; \
	if [ $$status -eq 0 ]; then echo "bridge_mutant_106_low: proved on a bad input"; exit 1; fi; \
	test $$status -eq 1

.PHONY: prove-bridge
