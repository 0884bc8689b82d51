# -----------------------------------------------------------------------------
# ci.mk  Checks that run on every landing
# -----------------------------------------------------------------------------

CI_LOG := $(BUILD)/ci

# -----------------------------------------------------------------------------
# Sign-off runs on the RTL
# -----------------------------------------------------------------------------

# Bench, coverage and mutants each build a model of their own, and most of
# each build is one C++ file of about 20 MB that compiles in 7 minutes on one
# core. A sign-off run starts a build only while it has a core left, so one
# run at -j 8 built the mutants' model after the bench's. Three runs side by
# side build all three at once.
ci-function: design.json
	signoff run signoff/ers_slice.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_ci

ci-coverage: design.json
	signoff run signoff/ers_slice.toml -j $(THREADS) --only coverage --out $(BUILD)/signoff_ci_coverage

ci-mutants: design.json
	signoff run signoff/ers_slice.toml -j $(THREADS) --only mutants --out $(BUILD)/signoff_ci_mutants

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

CI_STEPS := ci-function ci-coverage ci-mutants bench-random prove-bridge \
            place flow-check-cases flow-early check-floorplan check-floorplan-cases

# Threads of a step at THREADS=8, one where none is given. Other thread
# counts scale each share, with one thread at least. The steps that can run
# at one time never take more than 8 together.
CI_THREADS_ci-mutants := 2
CI_THREADS_place      := 3

# Steps whose results a step reads. It waits for them and fails unrun when
# one of them failed.
CI_NEEDS_flow-check-cases      := place
CI_NEEDS_flow-early            := place
CI_NEEDS_check-floorplan       := place
CI_NEEDS_check-floorplan-cases := place

# Steps that a step waits for only to take over their threads
CI_AFTER_prove-bridge          := bench-random
CI_AFTER_check-floorplan-cases := check-floorplan

# Files that a step makes for the steps that need it. Those steps get them
# as old files (make -o), so that no two makes run the same content stamp at
# once.
CI_MADE_place        = $(SYNTH_NETLIST) $(PLACED_DB)

# Starts one step in the background. It leaves its log and a status line
# (result, start and end in seconds) in CI_LOG.
define ci_launch
( step=$(1); blocked=""; \
  threads=$$(( $(or $(CI_THREADS_$(1)),1) * $(THREADS) / 8 )); [ $$threads -ge 1 ] || threads=1; \
  for before in $(CI_NEEDS_$(1)) $(CI_AFTER_$(1)); do \
      while [ ! -e $(CI_LOG)/$$before.status ]; do sleep 2; done; \
  done; \
  for before in $(CI_NEEDS_$(1)); do \
      grep -q '^pass' $(CI_LOG)/$$before.status || blocked="$$blocked $$before"; \
  done; \
  start=$$(date +%s); \
  if [ -n "$$blocked" ]; then \
      echo "not run, because these steps failed:$$blocked" > $(CI_LOG)/$$step.log; result=fail; \
  elif $(MAKE) --no-print-directory $$step THREADS=$$threads BACKEND_THREADS=$$threads \
          $(addprefix -o ,$(foreach before,$(CI_NEEDS_$(1)),$(CI_MADE_$(before)))) \
          > $(CI_LOG)/$$step.log 2>&1; then \
      result=pass; \
  else \
      result=fail; \
  fi; \
  echo "$$result $$start $$(date +%s)" > $(CI_LOG)/$$step.status ) &
endef

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# Every step runs unless a step that it needs failed, so that the summary
# names every failure. Logs are printed in the order of CI_STEPS, each as
# soon as it and those above it are done, and a table of step times closes
# the run.
ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@ci_start=$$(date +%s); \
	$(foreach step,$(CI_STEPS),$(call ci_launch,$(step))) \
	for step in $(CI_STEPS); do \
	    while [ ! -e $(CI_LOG)/$$step.status ] && [ -n "$$(jobs -r)" ]; do sleep 2; done; \
	    [ -e $(CI_LOG)/$$step.status ] || echo "fail $$ci_start $$(date +%s)" > $(CI_LOG)/$$step.status; \
	    echo "=== $$step"; \
	    cat $(CI_LOG)/$$step.log; \
	done; \
	wait; \
	ci_end=$$(date +%s); \
	clock() { date -d @$$1 +%H:%M:%S; }; \
	echo "=== step times"; \
	printf '%-24s %-8s  %-8s  %6s  %s\n' step start end wall result; \
	for step in $(CI_STEPS); do \
	    read -r result start end < $(CI_LOG)/$$step.status; \
	    printf '%-24s %s  %s  %4d s  %s\n' $$step $$(clock $$start) $$(clock $$end) $$((end - start)) $$result; \
	    echo $$step >> $(CI_LOG)/$$result; \
	done; \
	printf '%-24s %s  %s  %4d s\n' total $$(clock $$ci_start) $$(clock $$ci_end) $$((ci_end - ci_start)); \
	passed=$$(cat $(CI_LOG)/pass 2>/dev/null | wc -l); \
	failed=$$(cat $(CI_LOG)/fail 2>/dev/null | wc -l); \
	if [ $$failed -ne 0 ]; then echo "failed steps:"; cat $(CI_LOG)/fail; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci ci-function ci-coverage ci-mutants
