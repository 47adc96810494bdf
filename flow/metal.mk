# Metal-only ECO on the spare layouts

# Tile
METAL_TILE := build/metal/$(TILE)
METAL_TILE_LOGS := $(METAL_TILE)/logs
METAL_TILE_STAMPS := $(METAL_TILE)/stamps
METAL_TILE_DB := $(METAL_TILE)/12_metal/$(TILE).odb
METAL_TILE_FINAL := $(METAL_TILE)/final/$(TILE).odb
METAL_TILE_GDS := $(METAL_TILE)/final/$(TILE).gds
METAL_TILE_VIEWS := $(METAL_TILE)/views
METAL_TILE_VIEW_FILES := $(METAL_TILE_VIEWS)/$(TILE).lef $(METAL_TILE_VIEWS)/$(TILE).v \
  $(foreach corner,SS TT FF,$(METAL_TILE_VIEWS)/$(TILE)_$(corner).lib $(METAL_TILE_VIEWS)/$(TILE)_$(corner).spef)

# Rewire the tile's spares and route the touched nets
$(METAL_TILE_STAMPS)/metal.sha: $(SPARE_TILE_FINAL) FORCE
	$(call write_stamp,flow/tile/metal.tcl flow/common/metal.tcl flow/metal.cfg.tcl eco/metal/tile_edits.tcl flow/common/eco.tcl \
	  $(TILE_COMMON) $(TILE_SDC_FILES) $(SPARE_TILE_FINAL))
$(METAL_TILE_DB) $(METAL_TILE_DB:.odb=.def) &: $(METAL_TILE_STAMPS)/metal.sha
	mkdir -p $(@D) $(METAL_TILE_LOGS)
	FLOW_CFG=$(TILE_CFG) FLOW_IN=$(SPARE_TILE_FINAL) FLOW_OUT=$(@D) FLOW_SDC=$(TILE_SDC) THREADS=$(TILE_ROUTE_THREADS) \
	  METAL_EDITS=eco/metal/tile_edits.tcl $(PNR_CMD) -exit flow/tile/metal.tcl > $(METAL_TILE_LOGS)/12_metal.log 2>&1 || \
	  { tail -n 20 $(METAL_TILE_LOGS)/12_metal.log; exit 1; }

$(METAL_TILE_FINAL) $(METAL_TILE_FINAL:.odb=.def) &: $(METAL_TILE_DB)
	mkdir -p $(@D)
	cp $(METAL_TILE_DB) $(METAL_TILE_FINAL)
	cp $(METAL_TILE_DB:.odb=.def) $(METAL_TILE_FINAL:.odb=.def)

$(eval $(call tile_outputs,$(METAL_TILE_FINAL),$(METAL_TILE_GDS),$(METAL_TILE_VIEWS),$(METAL_TILE_STAMPS),$(METAL_TILE_LOGS)))

.PHONY: metal-tile-final metal-tile-gds metal-tile-views
metal-tile-final: $(METAL_TILE_FINAL)
metal-tile-gds: $(METAL_TILE_GDS)
metal-tile-views: $(METAL_TILE_VIEW_FILES)

# Top
# The top takes the metal tile's views, whose pins and outline are the spare
# tile's, and rewires its own spares in the egress.
METAL_TOP := build/metal/$(TOP)
METAL_TOP_LOGS := $(METAL_TOP)/logs
METAL_TOP_STAMPS := $(METAL_TOP)/stamps
METAL_TOP_DB := $(METAL_TOP)/12_metal/$(TOP).odb
METAL_TOP_FINAL := $(METAL_TOP)/final/$(TOP).odb
METAL_TOP_GDS := $(METAL_TOP)/final/$(TOP).gds
METAL_TILE_VIEW_INPUTS := $(METAL_TILE_VIEWS)/$(TILE).lef $(foreach corner,SS TT FF,$(METAL_TILE_VIEWS)/$(TILE)_$(corner).lib)

$(METAL_TOP_STAMPS)/metal.sha: $(SPARE_TOP_FINAL) $(METAL_TILE_VIEW_INPUTS) FORCE
	$(call write_stamp,flow/top/metal.tcl flow/top/window_tune.tcl flow/top/clock_balance.tcl flow/common/metal.tcl flow/metal.cfg.tcl \
	  eco/metal/top_edits.tcl flow/common/eco.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(METAL_TILE_VIEW_INPUTS) $(SPARE_TOP_FINAL))
$(METAL_TOP_DB) $(METAL_TOP_DB:.odb=.def) $(METAL_TOP_DB:.odb=.v) $(METAL_TOP_DB:.odb=.spef) &: $(METAL_TOP_STAMPS)/metal.sha
	mkdir -p $(@D) $(METAL_TOP_LOGS)
	FLOW_CFG=$(TOP_CFG) FLOW_IN=$(SPARE_TOP_FINAL) FLOW_OUT=$(@D) FLOW_SDC=$(TOP_SDC) TILE_VIEWS=$(METAL_TILE_VIEWS) \
	  METAL_EDITS=eco/metal/top_edits.tcl THREADS=$(TOP_ROUTE_THREADS) $(PNR_CMD) -exit flow/top/metal.tcl \
	  > $(METAL_TOP_LOGS)/12_metal.log 2>&1 || { tail -n 20 $(METAL_TOP_LOGS)/12_metal.log; exit 1; }

# Add VDD metal into the middles of the tiles, with no cell or signal wire changed
# (specification, Power grid)
METAL_GRID_DB := $(METAL_TOP)/13_grid/$(TOP).odb
$(METAL_TOP_STAMPS)/grid.sha: $(METAL_TOP_DB) FORCE
	$(call write_stamp,flow/top/grid_eco.tcl flow/common/metal.tcl flow/grid.cfg.tcl $(TOP_COMMON) \
	  $(METAL_TOP_DB) $(METAL_TOP_DB:.odb=.def))
$(METAL_GRID_DB) $(METAL_GRID_DB:.odb=.def) $(METAL_GRID_DB:.odb=.v) $(METAL_GRID_DB:.odb=.spef) &: $(METAL_TOP_STAMPS)/grid.sha
	mkdir -p $(@D) $(METAL_TOP_LOGS)
	FLOW_CFG=$(TOP_CFG) FLOW_IN=$(METAL_TOP_DB) FLOW_OUT=$(@D) TILE_VIEWS=$(METAL_TILE_VIEWS) THREADS=$(TOP_ROUTE_THREADS) \
	  $(PNR_CMD) -exit flow/top/grid_eco.tcl > $(METAL_TOP_LOGS)/13_grid.log 2>&1 || \
	  { tail -n 20 $(METAL_TOP_LOGS)/13_grid.log; exit 1; }

$(METAL_TOP_FINAL) $(METAL_TOP_FINAL:.odb=.def) $(METAL_TOP_FINAL:.odb=.v) $(METAL_TOP_FINAL:.odb=.spef) &: $(METAL_GRID_DB)
	mkdir -p $(@D)
	for kind in odb def v spef; do cp $(METAL_GRID_DB:.odb=.$$kind) $(METAL_TOP_FINAL:.odb=.$$kind); done

$(METAL_TOP_STAMPS)/gds.sha: $(METAL_TOP_FINAL) $(METAL_TILE_GDS) FORCE
	$(call write_stamp,flow/top/gds.py $(METAL_TILE_VIEWS)/$(TILE).lef $(METAL_TILE_GDS) $(METAL_TOP_FINAL:.odb=.def))
$(METAL_TOP_GDS): $(METAL_TOP_STAMPS)/gds.sha
	mkdir -p $(METAL_TOP_LOGS)
	GDS_DEF=$(METAL_TOP_FINAL:.odb=.def) GDS_OUT=$@ GDS_TILE_LEF=$(METAL_TILE_VIEWS)/$(TILE).lef GDS_TILE=$(METAL_TILE_GDS) \
	  $(PYTHON_EXE) flow/top/gds.py > $(METAL_TOP_LOGS)/gds.log 2>&1 || { tail -n 20 $(METAL_TOP_LOGS)/gds.log; rm -f $@; exit 1; }

.PHONY: metal-top-final metal-top-gds metal
metal-top-final: $(METAL_TOP_FINAL)
metal-top-gds: $(METAL_TOP_GDS)
metal: metal-tile-gds metal-tile-views metal-top-gds

# Hand-off of release 1.4, in build/handoff/metal
$(eval $(call release_handoff,METAL,metal,metal-handoff))
