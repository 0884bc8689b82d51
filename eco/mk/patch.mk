# -----------------------------------------------------------------------------
# patch.mk  Release 1.2 as a functional ECO on the 1.1 layout
# -----------------------------------------------------------------------------

# Not part of the build. Release 1.4 is laid out by the full flow from its
# own RTL, so the Makefile does not include this file. It runs as
# mk/patch.mk at commit 7c12358, with the FLOW=eco and FLOW=metal settings of
# that commit's mk/backend.mk, and there builds release 1.2.

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------

# Release 1.2 is a functional ECO on release 1.1's layout. Its start is the
# routed database after 1.1's ECO stage, built here from the files of the 1.1
# release commit, taken from this repository's history, with the thread
# counts of 1.1's release run (run 025), so that it repeats that run.
START_COMMIT   := 257538abf673835be95ace0e48e9a76164842e4d
START_DIR      ?= $(BUILD)/start_1_1
START_SRC      := $(START_DIR)/src
START_BUILD    := $(abspath $(START_SRC))/build
START_DB       := $(START_BUILD)/backend/5_eco.odb
START_FLOORPLAN_DB := $(START_BUILD)/flow/2_floorplan.odb
START_THREADS  := 8

# The source tree is extracted once for the commit; its stamp holds the hash.
# The 1.1 build lives in the tree's own build folder, as in 1.1's release run.
$(START_DIR)/src.stamp:
	@mkdir -p $(START_SRC)
	@test "$$(git rev-parse $(START_COMMIT)^{commit})" = $(START_COMMIT) \
	    || { echo "start: commit $(START_COMMIT) is not in this repository's history"; exit 1; }
	rm -rf $(START_SRC) && mkdir -p $(START_SRC)
	git archive --format=tar $(START_COMMIT) | tar -x -C $(START_SRC)
	echo $(START_COMMIT) > $@

# The 1.1 flow's own make decides what to redo, by the content of its inputs.
# It runs without this make's exported paths and command-line settings, so
# that it takes only its own.
START_ENV      := env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u HANDOFF_LEF -u REFERENCE_NETLIST \
                  $(foreach v,BACKEND_THREADS BACKEND_DIR FLOW_SDC SHIFT_SDC PLACED_DB SCAN_DB \
                    SCAN_NETLIST SYNTH_NETLIST SCAN_CHAINS CTS_SCAN_CHAINS TREE_DB CTS_DB SHIFT_DB \
                    ROUTE_DB ECO_DB FINAL_DB FINAL_NETLIST FINAL_GDS FLOORPLAN_DB FLOW_DIR,-u $(v))

$(START_DB): $(START_DIR)/src.stamp FORCE
	$(START_ENV) make --no-print-directory -C $(START_SRC) BUILD=build \
	    THREADS=$(START_THREADS) BACKEND_THREADS=$(START_THREADS) build/backend/5_eco.odb

start: $(START_DB)

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

# The patch is mapped from flow/eco/timer_patch.v, added to the start, placed
# in free sites, clocked and stitched, repaired on its own paths under the
# placement estimate, and routed on the nets that new cells touch, once. The
# swap stage of backend.mk then reads the extracted block, and finish
# follows.
PATCH_DIR        ?= $(BUILD)/patch
PATCH_RTL        := flow/eco/timer_patch.v
PATCH_CELLS      := $(PATCH_DIR)/patch_cells.tcl
START_PLACES     := $(BACKEND_DIR)/start_places.txt
START_CHAINS     := $(START_BUILD)/backend/scan_chains_cts.txt
PATCH_DB         := $(BACKEND_DIR)/7_1_patch.odb
ECO_PLACE_DB     := $(BACKEND_DIR)/7_2_place.odb
ECO_SCAN_DB      := $(BACKEND_DIR)/7_3_scan.odb
ECO_CHAINS       := $(BACKEND_DIR)/scan_chains_eco.txt
ECO_SCAN_NETLIST := $(BACKEND_DIR)/ers_slice_eco_scan.v
ECO_REPAIR_DB    := $(BACKEND_DIR)/7_4_repair.odb
ECO_ROUTE_DB     := $(BACKEND_DIR)/7_5_route.odb
PATCH_COMMON     := flow/scripts/patch_guards.tcl $(STAGE_COMMON)

export PATCH_DIR PATCH_RTL PATCH_CELLS START_DB START_PLACES START_CHAINS PATCH_DB ECO_PLACE_DB \
       ECO_SCAN_DB ECO_CHAINS ECO_SCAN_NETLIST ECO_REPAIR_DB ECO_ROUTE_DB
export REFERENCE_NETLIST := $(SYNTH_NETLIST)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

$(PATCH_DIR)/patch.stamp: $(PATCH_RTL) flow/scripts/patch_synth.tcl scripts/patch_cells flow/settings.tcl FORCE
	$(content_stamp)
$(BACKEND_DIR)/patch.stamp: flow/scripts/eco_patch.tcl $(PATCH_COMMON) $(START_DB) $(PATCH_CELLS) \
                            $(SYNTH_NETLIST) FORCE
	$(content_stamp)
$(BACKEND_DIR)/eco_place.stamp: flow/scripts/eco_place.tcl flow/scripts/eco_spares.tcl flow/scripts/scan_order.tcl \
                                $(PATCH_COMMON) $(PATCH_DB) FORCE
	$(content_stamp)
$(BACKEND_DIR)/eco_scan.stamp: flow/scripts/eco_scan.tcl flow/scripts/scan_order.tcl $(PATCH_COMMON) \
                               $(ECO_PLACE_DB) $(START_CHAINS) FORCE
	$(content_stamp)
$(BACKEND_DIR)/eco_repair.stamp: flow/scripts/eco_repair.tcl $(PATCH_COMMON) $(ECO_SCAN_DB) FORCE
	$(content_stamp)
$(BACKEND_DIR)/eco_route.stamp: flow/scripts/eco_route.tcl flow/scripts/held_route.tcl $(PATCH_COMMON) \
                                $(ECO_REPAIR_DB) FORCE
	$(content_stamp)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(PATCH_CELLS): $(PATCH_DIR)/patch.stamp
	@mkdir -p $(PATCH_DIR)
	yosys -q -l $(PATCH_DIR)/patch_synth.log -c flow/scripts/patch_synth.tcl
	scripts/patch_cells $(PATCH_DIR)/patch.json timer_patch $@

$(PATCH_DB) $(START_PLACES) &: $(BACKEND_DIR)/patch.stamp
	$(call run_stage,flow/scripts/eco_patch.tcl,7_1_patch)

$(ECO_PLACE_DB): $(BACKEND_DIR)/eco_place.stamp
	$(call run_stage,flow/scripts/eco_place.tcl,7_2_place)

$(ECO_SCAN_DB) $(ECO_CHAINS) $(ECO_SCAN_NETLIST) &: $(BACKEND_DIR)/eco_scan.stamp
	$(call run_stage,flow/scripts/eco_scan.tcl,7_3_scan)

$(ECO_REPAIR_DB): $(BACKEND_DIR)/eco_repair.stamp
	$(call run_stage,flow/scripts/eco_repair.tcl,7_4_repair)

$(ECO_ROUTE_DB): $(BACKEND_DIR)/eco_route.stamp
	$(call run_stage,flow/scripts/eco_route.tcl,7_5_route)

patch:  $(PATCH_DB)
eco-repair: $(ECO_REPAIR_DB)

.PHONY: start patch eco-repair
