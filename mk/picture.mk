# -----------------------------------------------------------------------------
# picture.mk  Layout pictures for the README
# -----------------------------------------------------------------------------

PYTHON_EXE  ?= python3

# The pictures are generated files: each is committed with its rule and
# scripts, and made again from the database or GDS that its variables name.

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

PICTURE_GDS ?= $(FINAL_GDS)
PICTURE     := doc/images/ers_slice_layout.png

picture: $(PICTURE_GDS)
	@mkdir -p $(dir $(PICTURE))
	$(PYTHON_EXE) flow/scripts/layout_png.py --gds $(PICTURE_GDS) \
	    --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out $(PICTURE) --width 1400

# -----------------------------------------------------------------------------
# ECO cells
# -----------------------------------------------------------------------------

# Cells of the final database that are not in the start placements, with
# the spare islands, on the block outline
ECO_PICTURE_DB     ?= $(FINAL_DB)
ECO_PICTURE_PLACES ?= $(START_PLACES)
ECO_PICTURE        ?= doc/images/ers_slice_eco_cells.png
ECO_CELL_LIST      := $(BUILD)/picture/ers_slice_eco_cells.txt

$(ECO_CELL_LIST): flow/scripts/eco_cells.tcl flow/scripts/patch_guards.tcl $(ECO_PICTURE_DB) $(ECO_PICTURE_PLACES)
	@mkdir -p $(dir $@)
	set -o pipefail; DB=$(ECO_PICTURE_DB) START_PLACES=$(ECO_PICTURE_PLACES) OUT=$@ \
	    $(OPENROAD) flow/scripts/eco_cells.tcl 2>&1 | tee $(basename $@).log > /dev/null

picture-eco: $(ECO_CELL_LIST)
	@mkdir -p $(dir $(ECO_PICTURE))
	$(PYTHON_EXE) flow/scripts/eco_png.py --cells $(ECO_CELL_LIST) --out $(ECO_PICTURE) --width 1400

.PHONY: picture picture-eco
