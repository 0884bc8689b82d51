# -----------------------------------------------------------------------------
# backend.mk  Scan, clock tree, routing, GDS and sign-off
# -----------------------------------------------------------------------------

BACKEND_THREADS ?= 6
BACKEND_DIR     ?= $(BUILD)/backend
FLOW_DIR        ?= $(BUILD)/flow
PLACED_DB       ?= $(FLOW_DIR)/3_place.odb
SYNTH_NETLIST   ?= $(FLOW_DIR)/1_synth.v
FLOORPLAN_DB    ?= $(FLOW_DIR)/2_floorplan.odb
FLOW_SDC        ?= flow/sdc/ers_slice.func.sdc
SHIFT_SDC       ?= flow/sdc/ers_slice.shift.sdc
SIGNOFF_OUT     ?= $(BUILD)/signoff_backend
SIGNOFF_ARGS    ?=

SCAN_DB         := $(BACKEND_DIR)/4_1_scan.odb
SCAN_NETLIST    := $(BACKEND_DIR)/ers_slice_scan.v
SCAN_CHAINS     := $(BACKEND_DIR)/scan_chains.txt
TREE_DB         := $(BACKEND_DIR)/4_2_tree.odb
CTS_DB          := $(BACKEND_DIR)/4_2_cts.odb
CTS_SCAN_CHAINS := $(BACKEND_DIR)/scan_chains_cts.txt
SHIFT_DB        := $(BACKEND_DIR)/4_3_shift_hold.odb
ROUTE_DB        := $(BACKEND_DIR)/5_route.odb

# The swap stage mends the last slew, setup and hold misses on the routed
# block by threshold swaps alone, which need no routing. ECO=0 leaves it out,
# and finish then reads the routed database itself.
ECO             ?= 1
FINAL_DIR       := $(BACKEND_DIR)
SWAP_SOURCE_DB  := $(ROUTE_DB)
CHECK_FLOORPLAN_DB := $(FLOORPLAN_DB)
ifeq ($(ECO),1)
ECO_DB          := $(BACKEND_DIR)/5_eco.odb
else
ECO_DB          := $(ROUTE_DB)
endif
# Named clock cells take another flavour after the swap stage
# (flow/eco/clock_swaps.tcl), and finish reads the result.
CLOCK_SWAPS     := flow/eco/clock_swaps.tcl
CLOCK_SWAP_DB   := $(BACKEND_DIR)/5_clock_swap.odb
FINAL_DB        := $(FINAL_DIR)/6_final.odb
FINAL_NETLIST   := $(FINAL_DIR)/6_final.v
FINAL_GDS       := $(FINAL_DIR)/6_final.gds
FINAL_SPEF      := $(FINAL_DIR)/6_final.spef
VIEW_LIBS       := $(FINAL_DIR)/ers_slice_ss.lib $(FINAL_DIR)/ers_slice_ff.lib

SDC_FILES       := flow/settings.tcl flow/sdc/ers_slice.common.sdc $(FLOW_SDC)
STAGE_COMMON    := flow/scripts/corners.tcl $(SDC_FILES) $(SHIFT_SDC)

export BACKEND_THREADS BACKEND_DIR FLOW_SDC SHIFT_SDC PLACED_DB SCAN_DB SCAN_NETLIST \
       SYNTH_NETLIST SCAN_CHAINS CTS_SCAN_CHAINS TREE_DB CTS_DB SHIFT_DB ROUTE_DB ECO_DB FINAL_DB FINAL_NETLIST FINAL_GDS FLOORPLAN_DB

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Each stamp holds the
# inputs' checksums and is rewritten only when one of them differs, so a
# fresh checkout or a touched file with the same content rebuilds nothing.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

$(BACKEND_DIR)/scan.stamp: flow/scripts/scan_stitch.tcl $(STAGE_COMMON) $(PLACED_DB) FORCE
	$(content_stamp)
TREE_SCRIPTS    := flow/scripts/cts.tcl flow/scripts/clock_leaves.tcl flow/scripts/port_registers.tcl \
                   flow/scripts/clock_targets.tcl
CTS_SCRIPTS     := flow/scripts/cts_repair.tcl flow/scripts/scan_order.tcl flow/scripts/clock_leaves.tcl \
                   flow/scripts/hold_margins.tcl flow/scripts/hold_groups.tcl
ROUTE_SCRIPTS   := flow/scripts/route.tcl flow/scripts/clock_leaves.tcl flow/scripts/hold_margins.tcl \
                   flow/scripts/hold_groups.tcl

$(BACKEND_DIR)/tree.stamp: $(TREE_SCRIPTS) $(STAGE_COMMON) $(SCAN_DB) FORCE
	$(content_stamp)
$(BACKEND_DIR)/cts.stamp: $(CTS_SCRIPTS) $(STAGE_COMMON) $(TREE_DB) $(SCAN_CHAINS) FORCE
	$(content_stamp)
$(BACKEND_DIR)/shift.stamp: flow/scripts/shift_hold.tcl $(STAGE_COMMON) $(CTS_DB) FORCE
	$(content_stamp)
$(BACKEND_DIR)/route.stamp: $(ROUTE_SCRIPTS) $(STAGE_COMMON) $(SHIFT_DB) FORCE
	$(content_stamp)
$(BACKEND_DIR)/eco.stamp: flow/scripts/eco.tcl flow/scripts/eco_guards.tcl flow/scripts/eco_extract.tcl $(STAGE_COMMON) $(SWAP_SOURCE_DB) FORCE
	$(content_stamp)
$(BACKEND_DIR)/clock_swap.stamp: flow/scripts/clock_swap.tcl flow/scripts/eco_guards.tcl $(CLOCK_SWAPS) \
                                $(STAGE_COMMON) $(ECO_DB) FORCE
	$(content_stamp)
$(FINAL_DIR)/finish.stamp: flow/scripts/finish.tcl $(STAGE_COMMON) $(CLOCK_SWAP_DB) FORCE
	$(content_stamp)
$(FINAL_DIR)/views.stamp: flow/scripts/views.tcl flow/settings.tcl $(FLOW_SDC) $(FINAL_DB) FORCE
	$(content_stamp)
$(FINAL_DIR)/gds.stamp: flow/scripts/gds.tcl flow/scripts/def2gds.py flow/settings.tcl $(FINAL_DB) FORCE
	$(content_stamp)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

OPENROAD = openroad -exit -no_init -threads $(BACKEND_THREADS)

# Runs one stage script with its log beside the checkpoint.
define run_stage
	@mkdir -p $(BACKEND_DIR)
	set -o pipefail; $(OPENROAD) $(1) 2>&1 | tee $(BACKEND_DIR)/$(2).log > /dev/null
endef

$(SCAN_DB) $(SCAN_NETLIST) $(SCAN_CHAINS) &: $(BACKEND_DIR)/scan.stamp
	$(call run_stage,flow/scripts/scan_stitch.tcl,4_1_scan)

$(TREE_DB): $(BACKEND_DIR)/tree.stamp
	$(call run_stage,flow/scripts/cts.tcl,4_2_tree)

$(CTS_DB) $(CTS_SCAN_CHAINS) &: $(BACKEND_DIR)/cts.stamp
	$(call run_stage,flow/scripts/cts_repair.tcl,4_2_cts)

$(SHIFT_DB): $(BACKEND_DIR)/shift.stamp
	$(call run_stage,flow/scripts/shift_hold.tcl,4_3_shift_hold)

$(ROUTE_DB): $(BACKEND_DIR)/route.stamp
	$(call run_stage,flow/scripts/route.tcl,5_route)

$(BACKEND_DIR)/5_eco.odb: $(BACKEND_DIR)/eco.stamp
	@mkdir -p $(BACKEND_DIR)
	set -o pipefail; ROUTE_DB=$(SWAP_SOURCE_DB) ECO_DB=$@ $(OPENROAD) flow/scripts/eco.tcl 2>&1 \
	    | tee $(basename $@).log > /dev/null

$(CLOCK_SWAP_DB): $(BACKEND_DIR)/clock_swap.stamp
	set -o pipefail; CLOCK_SWAPS=$(CLOCK_SWAPS) SWAP_IN_DB=$(ECO_DB) SWAP_OUT_DB=$@ $(OPENROAD) \
	    flow/scripts/clock_swap.tcl 2>&1 | tee $(BACKEND_DIR)/5_clock_swap.log > /dev/null

$(FINAL_DB) $(FINAL_NETLIST) $(FINAL_SPEF) &: $(FINAL_DIR)/finish.stamp
	set -o pipefail; ECO_DB=$(CLOCK_SWAP_DB) BACKEND_DIR=$(FINAL_DIR) $(OPENROAD) flow/scripts/finish.tcl 2>&1 \
	    | tee $(FINAL_DIR)/6_finish.log > /dev/null

$(FINAL_GDS): $(FINAL_DIR)/gds.stamp
	set -o pipefail; BACKEND_DIR=$(FINAL_DIR) $(OPENROAD) flow/scripts/gds.tcl 2>&1 \
	    | tee $(FINAL_DIR)/6_gds.log > /dev/null

# Liberty views for chip integration, one corner per session
$(FINAL_DIR)/ers_slice_%.lib: $(FINAL_DIR)/views.stamp
	set -o pipefail; VIEW_CORNER=$* VIEW_LIB=$@ FINAL_SPEF=$(FINAL_SPEF) $(OPENROAD) flow/scripts/views.tcl 2>&1 \
	    | tee $(FINAL_DIR)/6_views_$*.log > /dev/null

scan:   $(SCAN_DB)
cts:    $(SHIFT_DB)
route:  $(ROUTE_DB)
eco:    $(CLOCK_SWAP_DB)
finish: $(FINAL_DB)
gds:    $(FINAL_GDS)
views:  $(VIEW_LIBS)

# -----------------------------------------------------------------------------
# Hold cells by stage
# -----------------------------------------------------------------------------

HOLD_STAGES = 4_2_cts 4_3_shift_hold 5_route 5_eco 5_clock_swap 6_final

hold-cells:
	@for stage in $(HOLD_STAGES); do \
	    log=$(BACKEND_DIR)/hold_cells_$$stage.log; \
	    DB=$(BACKEND_DIR)/$$stage.odb OUT=$(BACKEND_DIR)/hold_cells_$$stage.tsv \
	        openroad -exit -no_init -threads 1 scripts/hold_cells.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
	    sed -n '/^hold cells in/,$$p' $$log; \
	done

# Hold slack at FF of the final database under the placement estimate, with
# the SDC read before it (as the stages read it up to 7e1f527) and after it,
# and under the sign-off run's FF extraction; then the estimate's error.
HOLD_ESTIMATES = placement_0 placement_1 spef_1

hold-estimate:
	@for run in $(HOLD_ESTIMATES); do \
	    log=$(BACKEND_DIR)/hold_estimate_$$run.log; \
	    DB=$(FINAL_DB) SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef MODE=func PARASITICS=$${run%_*} \
	    SDC_AFTER=$${run#*_} OUT=$(BACKEND_DIR)/hold_estimate_$$run.tsv BACKEND_THREADS=1 \
	        openroad -exit -no_init -threads 1 scripts/hold_estimate.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -E '^(reference|hold_estimate:)' $$log; \
	done
	scripts/hold_compare $(BACKEND_DIR)/hold_estimate_placement_1.tsv $(BACKEND_DIR)/hold_estimate_spef_1.tsv

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

# Each check runs even when an earlier one failed, so the summary names
# every failure. The final utilization of releases 1.0 to 1.3 was 55.7 to
# 56.3%: outside 54 to 58%, logic was lost or a repair ran away.
UTILIZATION_FINAL := 56 2
export UTILIZATION_FINAL

OWN_CHECKS = \
  "scan_shift_sim scripts/scan_shift_sim --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(BACKEND_DIR)/scan_sim" \
  "scan_shift_final scripts/scan_shift_sim --netlist $(FINAL_NETLIST) --chains $(CTS_SCAN_CHAINS) --work $(BACKEND_DIR)/scan_sim_final" \
  "xcheck scripts/xcheck --netlist $(FINAL_NETLIST) --work $(BACKEND_DIR)/xcheck" \
  "utilization scripts/utilization $(CHECK_FLOORPLAN_DB) 52 1" \
  "utilization_final scripts/utilization $(FINAL_DB) $(UTILIZATION_FINAL)" \
  "vt_share scripts/vt_share $(FINAL_NETLIST)" \
  "clock_report env SPEF=$(FINAL_SPEF) $(OPENROAD) scripts/clock_report.tcl"

own-checks: $(FINAL_DB) $(FINAL_NETLIST) $(SCAN_NETLIST) $(SCAN_CHAINS) $(CTS_SCAN_CHAINS)
	@rm -f $(BACKEND_DIR)/own_checks.failed
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    name=$${check%% *}; command=$${check#* }; \
	    echo "=== $$name"; \
	    if DB=$(FINAL_DB) $$command > $(BACKEND_DIR)/$$name.log 2>&1; then \
	        passed=$$((passed + 1)); tail -3 $(BACKEND_DIR)/$$name.log; \
	    else \
	        failed=$$((failed + 1)); echo "$$name" >> $(BACKEND_DIR)/own_checks.failed; \
	        tail -15 $(BACKEND_DIR)/$$name.log; \
	    fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every own check must fail on its bad input.
check-cases: $(SCAN_NETLIST) $(SCAN_CHAINS) $(FINAL_DB) $(FINAL_NETLIST)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) FINAL_DB=$(FINAL_DB) \
	    tests/cases/run_cases $(BACKEND_DIR)/cases

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The whole run, both modes and every corner, then the project's own checks.
signoff: $(FINAL_GDS) $(FINAL_DB) $(VIEW_LIBS)
	@status=0; \
	signoff run signoff/ers_slice.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

signoff-full: signoff

.PHONY: FORCE scan cts route eco finish gds views hold-cells hold-estimate own-checks check-cases signoff signoff-full
