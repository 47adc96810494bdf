# Bolson-HVX layout pictures, included by the Makefile

PICTURES_DIR ?= runs/pictures
PICTURES_OUT ?= build/pictures
# The cell LEFs that flow/hvx_tile.cfg.tcl names, and the tile as the top sees it
PICTURE_CELL_LEFS = $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_TOP_LEFS = $(PICTURE_CELL_LEFS) $(TOP_VIEWS)/$(TILE).lef
# Worst setup paths, from the ECO's reports unless a sign-off run's report is named instead
TILE_PATH_REPORT ?= $(TILE_OUT)/9_eco/reports/setup_paths.rpt
TOP_PATH_REPORT ?= $(TOP_OUT)/9_eco/reports/setup_paths.rpt
PICTURE_FILES := $(addprefix $(PICTURES_DIR)/,$(TILE)_units.png $(TILE)_clock.png $(TOP)_clock.png \
  $(TILE)_path.png $(TOP)_path.png)
layout_picture = $(PYTHON_EXE) scripts/layout_picture.py

# Units, clock trees and setup paths of the routed levels
# The pictures are drawn afresh on each call from the final DEFs, which are read only.
.PHONY: pictures
pictures: $(PICTURE_FILES)

$(PICTURES_DIR)/$(TILE)_units.png: FORCE
	$(layout_picture) units --def $(TILE_FINAL:.odb=.def) --lef $(PICTURE_CELL_LEFS) --rtl rtl/$(TILE).sv \
	  --width 640 --out $@

$(PICTURES_DIR)/$(TILE)_clock.png: FORCE
	$(layout_picture) clock --def $(TILE_FINAL:.odb=.def) --lef $(PICTURE_CELL_LEFS) --width 640 --out $@

$(PICTURES_DIR)/$(TOP)_clock.png: FORCE
	$(layout_picture) clock --def $(TOP_FINAL:.odb=.def) --lef $(PICTURE_TOP_LEFS) --width 880 --bands 2 --out $@

$(PICTURES_DIR)/$(TILE)_path.png: FORCE
	$(layout_picture) path --def $(TILE_FINAL:.odb=.def) --lef $(PICTURE_CELL_LEFS) --report $(TILE_PATH_REPORT) \
	  --list $(PICTURES_OUT)/$(TILE)_path.txt --width 880 --out $@

$(PICTURES_DIR)/$(TOP)_path.png: FORCE
	$(layout_picture) path --def $(TOP_FINAL:.odb=.def) --lef $(PICTURE_TOP_LEFS) --report $(TOP_PATH_REPORT) \
	  --list $(PICTURES_OUT)/$(TOP)_path.txt --width 880 --out $@
