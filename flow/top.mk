# Bolson-HVX top layout, included by the Makefile

TOP := bolson_hvx
TOP_OUT ?= build/$(TOP)
TOP_CFG := flow/$(TOP).cfg.tcl
TOP_SDC ?= constraints/$(TOP)_func.sdc
TOP_SDC_FILES = $(wildcard constraints/$(TOP)*.sdc constraints/drivers.sdc)
TOP_SYNTH_NETLIST := build/$(TOP)/1_synth/$(TOP).v
TOP_NETLIST ?= $(TOP_SYNTH_NETLIST)
TOP_SYNTH ?= yes
TOP_PICTURE_WIDTH ?= 800
TOP_COMMON := flow/common/setup.tcl $(TOP_CFG)
TOP_LOGS = $(TOP_OUT)/logs
TOP_STAMPS = $(TOP_OUT)/stamps

# The tile as the top sees it: views written from its placed DEF
TOP_VIEWS ?= $(TOP_OUT)/views
TILE_VIEWS_DEF ?= $(TILE_PLACE:.odb=.def)
TILE_VIEW_FILES = $(TOP_VIEWS)/$(TILE).lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/$(TILE)_$(corner).lib)

# Stage databases; 4_1 and 4_2 are kept for the top's scan stages
TOP_FLOORPLAN := $(TOP_OUT)/2_floorplan/$(TOP).odb
TOP_PDN := $(TOP_OUT)/3_pdn/$(TOP).odb
TOP_PLACE := $(TOP_OUT)/5_place/$(TOP).odb

# Run one stage: script, input, output folder, log name
top_run = mkdir -p $(3) $(TOP_LOGS) && \
  FLOW_CFG=$(TOP_CFG) FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_SDC=$(TOP_SDC) TILE_VIEWS=$(TOP_VIEWS) \
  THREADS=$(THREADS) $(PNR_CMD) -exit flow/top/$(1).tcl > $(TOP_LOGS)/$(4).log 2>&1 || \
  { tail -n 20 $(TOP_LOGS)/$(4).log; exit 1; }

# Write one corner's tile view in openroad, from the tile's DEF
top_view_run = mkdir -p $(TOP_VIEWS) $(TOP_LOGS) && \
  FLOW_CFG=$(TILE_CFG) FLOW_IN=$(TILE_VIEWS_DEF) FLOW_OUT=$(TOP_VIEWS) FLOW_SDC=$(TILE_SDC) VIEW_CORNER=$(1) \
  THREADS=$(THREADS) $(OPENROAD_CMD) -no_splash -exit flow/top/tile_views.tcl > $(TOP_LOGS)/views_$(1).log 2>&1 || \
  { tail -n 20 $(TOP_LOGS)/views_$(1).log; exit 1; }

# The floorplan waits for synthesis when it reads synthesis's netlist, unless
# TOP_SYNTH=no takes that netlist as it stands
TOP_NETLIST_READY := $(if $(filter yes,$(TOP_SYNTH)),$(if $(filter $(TOP_SYNTH_NETLIST),$(TOP_NETLIST)),build/$(TOP)/stamps/synth.done))

# Tile views, one session a corner; the slow one writes the abstract too
$(TOP_STAMPS)/views.sha: $(TILE_VIEWS_DEF) FORCE
	$(call write_stamp,flow/top/tile_views.tcl flow/common/setup.tcl $(TILE_CFG) $(TILE_SDC_FILES) $<)
$(TOP_VIEWS)/$(TILE)_SS.lib $(TOP_VIEWS)/$(TILE).lef &: $(TOP_STAMPS)/views.sha
	$(call top_view_run,SS)
$(TOP_VIEWS)/$(TILE)_TT.lib: $(TOP_STAMPS)/views.sha
	$(call top_view_run,TT)
$(TOP_VIEWS)/$(TILE)_FF.lib: $(TOP_STAMPS)/views.sha
	$(call top_view_run,FF)

# Floorplan: die from the tile's size, tiles, taps and pins
$(TOP_STAMPS)/floorplan.sha: $(TOP_NETLIST_READY) $(TOP_VIEWS)/$(TILE).lef $(TOP_VIEWS)/$(TILE)_SS.lib FORCE
	$(call write_stamp,flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_NETLIST) $(TOP_VIEWS)/$(TILE).lef)
$(TOP_FLOORPLAN) $(TOP_FLOORPLAN:.odb=.def) $(TOP_OUT)/pins/west.txt &: $(TOP_STAMPS)/floorplan.sha
	$(call top_run,floorplan,$(TOP_NETLIST),$(@D),2_floorplan)

# Power grid and the bumps' feed points
$(TOP_STAMPS)/pdn.sha: $(TOP_FLOORPLAN) FORCE
	$(call write_stamp,flow/top/pdn.tcl $(TOP_COMMON) $<)
$(TOP_PDN) $(TOP_PDN:.odb=.def) $(TOP_OUT)/pins/bumps.txt &: $(TOP_STAMPS)/pdn.sha
	$(call top_run,pdn,$(TOP_FLOORPLAN),$(@D),3_pdn)

# Placement and setup repair at SS
$(TOP_STAMPS)/place.sha: $(TOP_PDN) $(TILE_VIEW_FILES) FORCE
	$(call write_stamp,flow/top/place.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TILE_VIEW_FILES) $<)
$(TOP_PLACE) $(TOP_PLACE:.odb=.def) &: $(TOP_STAMPS)/place.sha
	$(call top_run,place,$(TOP_PDN),$(@D),5_place)

# Static IR estimate of the placed grid at the virus power, fed at the bumps
$(TOP_STAMPS)/ir.sha: $(TOP_PLACE) FORCE
	$(call write_stamp,flow/top/ir.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TOP_OUT)/pins/bumps.txt $<)
$(TOP_OUT)/ir/VDD.rpt: $(TOP_STAMPS)/ir.sha
	$(call top_run,ir,$(TOP_PLACE),$(@D),ir)

# Picture of the placed top, drawn by OpenROAD from the DEF
$(TOP_STAMPS)/picture.sha: $(TOP_PLACE) FORCE
	$(call write_stamp,flow/common/picture.tcl $(TOP_CFG) $(TOP_PLACE:.odb=.def))
$(TOP_OUT)/pictures/$(TOP)_place.png: $(TOP_STAMPS)/picture.sha
	mkdir -p $(TOP_LOGS)
	QT_QPA_PLATFORM=offscreen FLOW_CFG=$(TOP_CFG) TILE_VIEWS=$(TOP_VIEWS) PICTURE_DEF=$(TOP_PLACE:.odb=.def) \
	  PICTURE_PNG=$@ PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) $(OPENROAD_CMD) -no_splash -exit \
	  flow/common/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 || { tail -n 20 $(TOP_LOGS)/picture.log; exit 1; }

.PHONY: top-views top-floorplan top-pdn top-place top-ir top-picture top-clean
top-views: $(TILE_VIEW_FILES)
top-floorplan: $(TOP_FLOORPLAN)
top-pdn: $(TOP_PDN)
top-place: $(TOP_PLACE)
top-ir: $(TOP_OUT)/ir/VDD.rpt
top-picture: $(TOP_OUT)/pictures/$(TOP)_place.png

# Remove the top's layout stages and views; synthesis's folder stays
top-clean:
	rm -rf $(TOP_OUT)/2_* $(TOP_OUT)/3_* $(TOP_OUT)/4_* $(TOP_OUT)/5_* $(TOP_OUT)/pins $(TOP_VIEWS) \
	  $(TOP_OUT)/ir $(TOP_OUT)/pictures $(TOP_LOGS) $(filter-out %/synth.sha %/synth.done,$(wildcard $(TOP_STAMPS)/*))
