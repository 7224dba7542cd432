# ============================================================================
#  picture.mk   Floorplan picture of the layout for the README
# ============================================================================

# The picture is drawn from the final layout in FLOW_DIR, or from its
# clock-tree stage when the layout is not finished, so this target builds
# nothing. PICTURE_DB names another database in place of both.
export PICTURE       ?= runs/floorplan.png
export PICTURE_DB    ?=
export PICTURE_BIN   ?= 4.0
export PICTURE_WIDTH ?= 400

.PHONY: picture

picture:
	@mkdir -p $(dir $(PICTURE))
	$(OPENROAD) -python flow/picture.py
