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

.PHONY: picture
