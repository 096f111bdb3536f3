# Layout pictures of a finished top
# An ECO's folder holds eco_patch.txt, and the cells that it names as added are marked.

PICTURE_DIR ?= build/tbuf
PICTURE_NAME ?= $(notdir $(PICTURE_DIR))
PICTURE_FILES = runs/$(PICTURE_NAME)_final.png runs/$(PICTURE_NAME)_final_small.png
PICTURE_WIDTHS := 1600 800

.PHONY: picture

# The files are checked here and not named as prerequisites, because the flow's rules would start the flow
# again for a database older than its scripts.
picture:
	@for file in final.gds final.def; do \
	  test -f $(PICTURE_DIR)/$$file || { echo "picture: $(PICTURE_DIR)/$$file does not exist"; exit 1; }; \
	done
	klayout -zz -r scripts/layout_picture.py -rd level_dir=$(PICTURE_DIR) \
	  -rd out_files="$(PICTURE_FILES)" -rd widths="$(PICTURE_WIDTHS)" \
	  $(if $(wildcard $(PICTURE_DIR)/eco_patch.txt),-rd patch_file=$(PICTURE_DIR)/eco_patch.txt)
