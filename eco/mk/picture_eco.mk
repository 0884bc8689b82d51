# -----------------------------------------------------------------------------
# picture_eco.mk  Picture of the cells that an ECO added
# -----------------------------------------------------------------------------

# Not part of the build. It runs as part of mk/picture.mk at commit 7c12358,
# where it drew doc/images/ers_slice_eco_cells.png from release 1.3's final
# database and the start placements of the 1.2 patch.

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

.PHONY: picture-eco
