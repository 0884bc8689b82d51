# -----------------------------------------------------------------------------
# flow.mk  Synthesis, floorplan, power grid and placement
# -----------------------------------------------------------------------------

FLOW_DIR      ?= $(BUILD)/flow
SYNTH_NETLIST ?= $(FLOW_DIR)/1_synth.v
FLOORPLAN_DB  ?= $(FLOW_DIR)/2_floorplan.odb
PDN_DB        := $(FLOW_DIR)/2_pdn.odb
PLACED_DB     ?= $(FLOW_DIR)/3_place.odb
FLOW_EARLY    := $(BUILD)/signoff_flow_early

# Top parameters for synthesis, e.g. TOP_PARAMS="NUM_QUEUES=24"
TOP_PARAMS    ?=
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_COMMON   := flow/settings.tcl flow/scripts/libraries.tcl flow/sdc/ers_slice.common.sdc \
                 flow/sdc/ers_slice.func.sdc flow/sdc/ers_slice.shift.sdc

FLOW_ENV      = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) TOP_PARAMS="$(TOP_PARAMS)" RTL_FILES="$(RTL_FILES)"

.DELETE_ON_ERROR:
FORCE:

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the checksums of its stage's inputs and is rewritten only when
# one of them differs, so a stage reruns on a change of content, not of date.
define flow_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.params: FORCE
	@mkdir -p $(dir $@)
	@echo "$(TOP_PARAMS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/synth.stamp: flow/scripts/synth.tcl flow/settings.tcl design.json $(RTL_FILES) \
                         $(FLOW_DIR)/synth.params FORCE
	$(flow_stamp)
$(FLOW_DIR)/floorplan.stamp: flow/scripts/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST) FORCE
	$(flow_stamp)
$(FLOW_DIR)/pdn.stamp: flow/scripts/pdn.tcl $(FLOW_COMMON) $(FLOORPLAN_DB) FORCE
	$(flow_stamp)
$(FLOW_DIR)/place.stamp: flow/scripts/place.tcl $(FLOW_COMMON) $(PDN_DB) FORCE
	$(flow_stamp)
$(FLOW_DIR)/report.stamp: flow/scripts/report.tcl $(FLOW_COMMON) $(PLACED_DB) FORCE
	$(flow_stamp)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Runs one stage with its log and wall time beside the checkpoint
define flow_stage
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $(2)"
	@start=$$(date +%s); \
	if $(FLOW_ENV) $(1) > $(FLOW_DIR)/$(2).log 2>&1; then \
	    echo "$(2) $$(( $$(date +%s) - start ))" >> $(FLOW_DIR)/times.txt; \
	else \
	    tail -20 $(FLOW_DIR)/$(2).log; echo "flow: $(2) failed, see $(FLOW_DIR)/$(2).log"; exit 1; \
	fi
endef

$(SYNTH_NETLIST): $(FLOW_DIR)/synth.stamp
	$(call flow_stage,yosys -q -l $(FLOW_DIR)/1_synth.yosys.log -c flow/scripts/synth.tcl,1_synth)

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.stamp
	$(call flow_stage,openroad -no_init -exit flow/scripts/floorplan.tcl,2_floorplan)

$(PDN_DB): $(FLOW_DIR)/pdn.stamp
	$(call flow_stage,openroad -no_init -exit flow/scripts/pdn.tcl,2_pdn)

$(PLACED_DB): $(FLOW_DIR)/place.stamp
	$(call flow_stage,openroad -no_init -exit flow/scripts/place.tcl,3_place)

$(FLOW_DIR)/3_place_timing.txt: $(FLOW_DIR)/report.stamp
	$(call flow_stage,openroad -no_init -exit flow/scripts/report.tcl,3_report)

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn:       $(PDN_DB)
place:     $(PLACED_DB) $(FLOW_DIR)/3_place_timing.txt

# -----------------------------------------------------------------------------
# Own checks and early sign-off
# -----------------------------------------------------------------------------

CHECK_FLOORPLAN = openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DB)
	DB=$(PLACED_DB) $(CHECK_FLOORPLAN)

# Each bad input must make the check fail on a fault it finds, not on a crash
check-floorplan-cases: $(PLACED_DB)
	@failed=0; \
	for case in tests/cases/floorplan_*.tcl; do \
	    log=$(FLOW_DIR)/$$(basename $$case .tcl).log; \
	    DB=$(PLACED_DB) CASE=$$case $(CHECK_FLOORPLAN) > $$log 2>&1; \
	    if grep -q "FLW-0703" $$log; then \
	        echo "$$case: rejected"; grep -m 2 "FLW-0700" $$log; \
	    else \
	        echo "$$case: not rejected, see $$log"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# Each flow check must stop the stage on its bad input with its own message.
# A case marked pass gives checks good input and must end without an error,
# to show that they do not stop on everything.
FLOW_CASES = flow_unmatched_constraint:FLW-0001 flow_unconstrained_endpoint:FLW-0002 \
             flow_floating_supply:FLW-0003 flow_illegal_macro:FLW-0006 \
             eco_resized_cell:FLW-0063 eco_slew_scene_column:FLW-0065 \
             eco_guards_clean:pass clock_swap_data_cell:FLW-0198 \
             scan_order_short_file:FLW-0110 scan_order_unbalanced:FLW-0111 \
             scan_order_repeated_register:FLW-0112 scan_order_no_lockup:FLW-0113 \
             scan_order_synchronizer_end:FLW-0114 scan_order_enable:FLW-0115 \
             scan_order_crossed_links:FLW-0116 scan_order_missing_gate:FLW-0117 \
             scan_order_clean:pass

flow-check-cases: $(PLACED_DB) $(SCAN_DB) $(SCAN_CHAINS) $(SYNTH_NETLIST)
	@failed=0; \
	for entry in $(FLOW_CASES); do \
	    case=$${entry%%:*}; code=$${entry#*:}; log=$(FLOW_DIR)/$$case.log; \
	    DB=$(PLACED_DB) $(FLOW_ENV) openroad -no_init -exit tests/cases/$$case.tcl > $$log 2>&1; \
	    status=$$?; \
	    if [ $$code = pass ]; then \
	        if [ $$status -eq 0 ] && ! grep -q "ERROR" $$log; then \
	            echo "$$case: passed"; sed '1,/^Components/d' $$log; \
	        else \
	            echo "$$case: did not pass, see $$log"; failed=1; \
	        fi; \
	    elif grep -q "ERROR $$code" $$log; then \
	        echo "$$case: stopped"; grep -m 1 "ERROR $$code" $$log; \
	    else \
	        echo "$$case: not stopped by $$code, see $$log"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

flow-early: $(PLACED_DB) design.json
	signoff run signoff/ers_slice.toml -j $(THREADS) --early $(PLACED_DB) --out $(FLOW_EARLY)

.PHONY: synth floorplan pdn place check-floorplan check-floorplan-cases flow-check-cases flow-early
