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

# Spare cells and the metal-only edits of both levels
# The edited registers are written to lists beside the path lists, in the
# DEF's names without the backslashes.
SPARE_PICTURE_FILES := $(addprefix $(PICTURES_DIR)/,$(TILE)_spares.png $(TOP)_spares.png)
TILE_EDITED_REGISTERS = $(foreach slot,0 1 2 3,g_slot[$(slot)].u_dec/pred$$_DFF_P_)
TOP_EDITED_REGISTERS = u_egress/g_group[8].out_group[33]$$_DFF_P_ u_egress/g_group[8].parity_group[4]$$_DFF_P_

.PHONY: spare-pictures
spare-pictures: $(SPARE_PICTURE_FILES)

$(PICTURES_DIR)/$(TILE)_spares.png: FORCE
	mkdir -p $(PICTURES_OUT)
	printf '%s\n' $(foreach name,$(TILE_EDITED_REGISTERS),'$(name)') > $(PICTURES_OUT)/$(TILE)_edited.txt
	$(layout_picture) spares --def $(METAL_TILE_FINAL:.odb=.def) --lef $(PICTURE_CELL_LEFS) \
	  --used $(dir $(METAL_TILE_DB))used.txt --edited $(PICTURES_OUT)/$(TILE)_edited.txt --width 640 --out $@

# The edits sit in the east bay, drawn close up under the map
$(PICTURES_DIR)/$(TOP)_spares.png: FORCE
	mkdir -p $(PICTURES_OUT)
	printf '%s\n' $(foreach name,$(TOP_EDITED_REGISTERS),'$(name)') > $(PICTURES_OUT)/$(TOP)_edited.txt
	$(layout_picture) spares --def $(METAL_TOP_FINAL:.odb=.def) --lef $(PICTURE_CELL_LEFS) $(METAL_TILE_VIEWS)/$(TILE).lef \
	  --used $(dir $(METAL_TOP_DB))used.txt --edited $(PICTURES_OUT)/$(TOP)_edited.txt --width 880 \
	  --window 790 0 821 133 --window 800 112 821 133 --out $@

# Release 1.4's top power grid over a tile's middle, before and after the grid ECO
.PHONY: grid-picture
grid-picture: $(PICTURES_DIR)/$(TOP)_grid.png
$(PICTURES_DIR)/$(TOP)_grid.png: FORCE
	$(layout_picture) grid --def $(METAL_GRID_DB:.odb=.def) --before $(METAL_TOP_DB:.odb=.def) \
	  --lef $(METAL_TILE_VIEWS)/$(TILE).lef --window 331 52 391 76 --width 880 \
	  --title "Top power grid over u_tile3's middle, release 1.4" --out $@
