# -----------------------------------------------------------------------------
# picture.mk  Layout picture for the README
# -----------------------------------------------------------------------------

PICTURE_GDS ?= $(BUILD)/backend/6_final.gds
PICTURE     := doc/images/ers_slice_layout.png
PYTHON_EXE  ?= python3

# The picture is a generated file: it is committed with this rule and its
# script, and made again from the GDS that PICTURE_GDS names.
picture: $(PICTURE_GDS)
	@mkdir -p $(dir $(PICTURE))
	$(PYTHON_EXE) flow/scripts/layout_png.py --gds $(PICTURE_GDS) \
	    --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out $(PICTURE) --width 1400

.PHONY: picture
