# -----------------------------------------------------------------------------
# picture.mk  Layout picture for the README
# -----------------------------------------------------------------------------

PICTURE_DB ?= build/flow/3_place.odb
PICTURE    := doc/images/ers_slice_layout.png

# The picture is a generated file: it is committed with this rule and its two
# scripts, and made again from the database that PICTURE_DB names.
picture: $(PICTURE_DB)
	@mkdir -p $(BUILD)/picture $(dir $(PICTURE))
	DB=$(PICTURE_DB) OUT=$(BUILD)/picture/boxes.txt openroad -no_init -exit flow/scripts/picture_dump.tcl > $(BUILD)/picture/dump.log 2>&1
	python3 flow/scripts/picture.py --boxes $(BUILD)/picture/boxes.txt --out $(PICTURE)

.PHONY: picture
