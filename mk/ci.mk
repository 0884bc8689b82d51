# -----------------------------------------------------------------------------
# ci.mk  Checks that run on every landing
# -----------------------------------------------------------------------------

CI_LOG   := $(BUILD)/ci
CI_STEPS := ci-function bench-random prove-bridge place flow-check-cases flow-early check-floorplan check-floorplan-cases

# Bench, coverage and mutants on the RTL, in one sign-off run of their own,
# at the thread count of the run (8 in CI), which keeps CI within its 40
# minutes now that the bench has the replay timer and the flow 29 cases
ci-function: $(RELEASE_DESIGN)
	signoff run signoff/ers_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# Each step runs even when an earlier one failed, so that the summary names
# every failure. The closing line counts them.
ci:
	@mkdir -p $(CI_LOG)
	@rm -f $(CI_LOG)/passed $(CI_LOG)/failed
	@for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) BACKEND_THREADS=$(THREADS); then \
	        echo "$$step" >> $(CI_LOG)/passed; \
	    else \
	        echo "$$step" >> $(CI_LOG)/failed; \
	    fi; \
	done; \
	passed=$$(cat $(CI_LOG)/passed 2>/dev/null | wc -l); \
	failed=$$(cat $(CI_LOG)/failed 2>/dev/null | wc -l); \
	if [ $$failed -ne 0 ]; then echo "failed steps:"; cat $(CI_LOG)/failed; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci ci-function
