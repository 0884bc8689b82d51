# -----------------------------------------------------------------------------
# handoff.mk  Views of the routed block for chip integration
# -----------------------------------------------------------------------------

HANDOFF_DIR        := $(BUILD)/handoff
HANDOFF_LOGS       := $(HANDOFF_DIR)/logs
HANDOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
HANDOFF_LEF        := $(HANDOFF_DIR)/ers_slice.lef
HANDOFF_SPEF       := $(HANDOFF_DIR)/ers_slice_ss.spef $(HANDOFF_DIR)/ers_slice_ff.spef \
                      $(HANDOFF_DIR)/ers_slice_tt.spef
HANDOFF_SDC        := $(HANDOFF_DIR)/ers_slice.func.sdc $(HANDOFF_DIR)/ers_slice.shift.sdc
HANDOFF_COPIES     := $(HANDOFF_DIR)/ers_slice.gds $(HANDOFF_DIR)/ers_slice.v \
                      $(HANDOFF_DIR)/ers_slice_ss.lib $(HANDOFF_DIR)/ers_slice_ff.lib $(HANDOFF_SPEF)
HANDOFF_VIEWS      := $(HANDOFF_COPIES) $(HANDOFF_LEF) $(HANDOFF_SDC)

export HANDOFF_LEF

# -----------------------------------------------------------------------------
# Signed-off views, copied
# -----------------------------------------------------------------------------

$(HANDOFF_DIR)/ers_slice.gds:     $(FINAL_GDS)
$(HANDOFF_DIR)/ers_slice.v:       $(FINAL_NETLIST)
$(HANDOFF_DIR)/ers_slice_ss.lib:  $(FINAL_DIR)/ers_slice_ss.lib
$(HANDOFF_DIR)/ers_slice_ff.lib:  $(FINAL_DIR)/ers_slice_ff.lib
$(HANDOFF_DIR)/ers_slice_ss.spef: $(HANDOFF_PARASITICS)/SS.spef
$(HANDOFF_DIR)/ers_slice_ff.spef: $(HANDOFF_PARASITICS)/FF.spef
$(HANDOFF_DIR)/ers_slice_tt.spef: $(HANDOFF_PARASITICS)/TT.spef

$(HANDOFF_COPIES):
	@mkdir -p $(dir $@)
	cp $< $@

# The sign-off run writes one SPEF for each of its corners, all from one
# extraction. When the database is newer than the last run, its parasitics
# check is run alone first, which empties the stale run's folder.
$(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_PARASITICS)/FF.spef $(HANDOFF_PARASITICS)/TT.spef &: $(FINAL_DB)
	signoff run signoff/ers_slice.toml -j $(BACKEND_THREADS) --only parasitics --out $(SIGNOFF_OUT)

# -----------------------------------------------------------------------------
# Abstract and constraints
# -----------------------------------------------------------------------------

$(HANDOFF_LEF): flow/scripts/abstract.tcl flow/settings.tcl $(FINAL_DB)
	@mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; HANDOFF_LEF=$@ $(OPENROAD) flow/scripts/abstract.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/abstract.log > /dev/null

$(HANDOFF_DIR)/ers_slice.%.sdc: flow/scripts/handoff_sdc.tcl flow/scripts/corners.tcl flow/settings.tcl \
                                flow/sdc/ers_slice.common.sdc flow/sdc/ers_slice.%.sdc $(FINAL_DB) \
                                $(HANDOFF_DIR)/ers_slice_ss.spef $(HANDOFF_DIR)/ers_slice_ff.spef
	@mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; HANDOFF_MODE=$* HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/scripts/handoff_sdc.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/sdc_$*.log > /dev/null

# -----------------------------------------------------------------------------
# Targets and checks
# -----------------------------------------------------------------------------

handoff: $(HANDOFF_VIEWS)
	scripts/lef_check $(HANDOFF_LEF)

# The sign-off run writes the SPEF that the views copy, so make signoff builds
# them after its run. The abstract is checked among the own checks, so that a
# fault in it does not stop the sign-off run.
own-checks check-cases: $(HANDOFF_LEF)
OWN_CHECKS += "lef_check scripts/lef_check $(HANDOFF_LEF)"

.PHONY: handoff
