# Floorplan pictures of the final layout: a small one for the README and a
# large one with names and a legend for the documents. They read the DEF
# as it stands and never rebuild the layout.

PICTURE_DIR := $(BUILD)/pictures
PICTURE_DEF ?= $(FINAL_DIR)/$(DESIGN_TOP).def
PICTURE_LEFS := $(CELL_LEFS) $(SRAM_LEF)

.PHONY: picture

picture: scripts/layout_picture.py
	@test -f $(PICTURE_DEF) || { echo "picture: no layout at $(PICTURE_DEF)"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) --width 320 \
		--out $(PICTURE_DIR)/layout.png
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) --width 1000 --notes \
		--out $(PICTURE_DIR)/layout_large.png
