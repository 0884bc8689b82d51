# -----------------------------------------------------------------------------
# release13.mk  Release 1.3 as a metal-only ECO on the 1.2 layout
# -----------------------------------------------------------------------------

# Not part of the build. Release 1.4 is laid out by the full flow from its
# own RTL, so the Makefile does not include this file. It runs as
# mk/release13.mk at commit 7c12358, with the FLOW=eco and FLOW=metal settings of
# that commit's mk/backend.mk, and there builds release 1.3.

# -----------------------------------------------------------------------------
# Patched RTL, model and testbench
# -----------------------------------------------------------------------------

# rtl/, model/ and tb/ stay those of release 1.2, from which the start is
# built. Release 1.3 changes them by the patches in eco/, applied to a copy
# in the build folder. Sign-off reads the copy through its design.json.
RELEASE_SRC      := $(RELEASE_DIR)/src
RELEASE_PATCHES  := eco/1_3_rtl.patch eco/1_3_model.patch eco/1_3_bench.patch
RELEASE_INPUTS   := $(shell git ls-files rtl model tb design.json 2>/dev/null)
RELEASE_RTL      := $(addprefix $(RELEASE_SRC)/,$(RTL_FILES))
RELEASE_SYNTH    := $(RELEASE_DIR)/synth

$(RELEASE_DIR)/copy.stamp: scripts/release_copy $(RELEASE_PATCHES) $(RELEASE_INPUTS) FORCE
	$(content_stamp)

$(RELEASE_DESIGN) $(RELEASE_RTL) $(MODEL_SOURCES) &: $(RELEASE_DIR)/copy.stamp
	scripts/release_copy --out $(RELEASE_DIR) $(RELEASE_PATCHES)

release-copy: $(RELEASE_DESIGN)

# The reference netlist of the patched RTL, with release 1.2's synthesis
# script and settings
$(RELEASE_SYNTH)/synth.stamp: flow/scripts/synth.tcl flow/settings.tcl $(RELEASE_DESIGN) $(RELEASE_RTL) FORCE
	$(content_stamp)

$(REFERENCE_13): $(RELEASE_SYNTH)/synth.stamp
	@mkdir -p $(RELEASE_SYNTH)
	FLOW_DIR=$(RELEASE_SYNTH) THREADS=$(THREADS) TOP_PARAMS="$(TOP_PARAMS)" RTL_FILES="$(RELEASE_RTL)" \
	    yosys -q -l $(RELEASE_SYNTH)/1_synth.yosys.log -c flow/scripts/synth.tcl > $(RELEASE_SYNTH)/1_synth.log 2>&1 \
	    || { tail -20 $(RELEASE_SYNTH)/1_synth.log; exit 1; }

reference-1-3: $(REFERENCE_13)

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------

# Release 1.2's signed-off database, built by this repository's own flow in
# FLOW=eco (the 1.1 start from 257538a, then the 1.2 ECO). Its own make
# decides what to redo.
START_13_DB      := $(BACKEND_DIR)/6_final.odb

ifeq ($(FLOW),metal)
$(START_13_DB): FORCE
	$(MAKE) --no-print-directory FLOW=eco finish

start-1-2: $(START_13_DB)
endif

.PHONY: release-copy reference-1-3 start-1-2

# -----------------------------------------------------------------------------
# Metal-only change
# -----------------------------------------------------------------------------

# The change is written in flow/eco/idle_nack.tcl as spare gates and the nets
# they join. The connect stage takes the gates from the nearest island, the
# route stage routes the touched nets with every other wire held, and
# finish, GDS and views of backend.mk follow in the metal folder. Neither
# repair nor swaps run, since either would change a cell.
METAL_CHANGE     := flow/eco/idle_nack.tcl
METAL_CONNECT_DB := $(METAL_DIR)/8_1_connect.odb
METAL_ROUTE_DB   := $(METAL_DIR)/8_2_route.odb

export METAL_CHANGE METAL_DIR METAL_CONNECT_DB METAL_ROUTE_DB START_13_DB

$(METAL_DIR)/connect.stamp: flow/scripts/metal_connect.tcl flow/scripts/metal_guards.tcl $(METAL_CHANGE) \
                            $(START_13_DB) FORCE
	$(content_stamp)
$(METAL_DIR)/route.stamp: flow/scripts/metal_route.tcl flow/scripts/metal_guards.tcl flow/scripts/held_route.tcl \
                          $(STAGE_COMMON) $(METAL_CONNECT_DB) FORCE
	$(content_stamp)

$(METAL_CONNECT_DB): $(METAL_DIR)/connect.stamp
	set -o pipefail; $(OPENROAD) flow/scripts/metal_connect.tcl 2>&1 | tee $(METAL_DIR)/8_1_connect.log > /dev/null

$(METAL_ROUTE_DB): $(METAL_DIR)/route.stamp
	set -o pipefail; $(OPENROAD) flow/scripts/metal_route.tcl 2>&1 | tee $(METAL_DIR)/8_2_route.log > /dev/null

metal-connect: $(METAL_CONNECT_DB)
metal-route:   $(METAL_ROUTE_DB)

.PHONY: metal-connect metal-route
