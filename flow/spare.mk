# Spare cells on the release 1.3 layouts

# Tile
SPARE_TILE := build/spare/$(TILE)
SPARE_TILE_LOGS := $(SPARE_TILE)/logs
SPARE_TILE_STAMPS := $(SPARE_TILE)/stamps
SPARE_TILE_DB := $(SPARE_TILE)/11_spare/$(TILE).odb
SPARE_TILE_FINAL := $(SPARE_TILE)/final/$(TILE).odb
SPARE_TILE_GDS := $(SPARE_TILE)/final/$(TILE).gds
SPARE_TILE_VIEWS := $(SPARE_TILE)/views
SPARE_TILE_VIEW_FILES := $(SPARE_TILE_VIEWS)/$(TILE).lef $(SPARE_TILE_VIEWS)/$(TILE).v \
  $(foreach corner,SS TT FF,$(SPARE_TILE_VIEWS)/$(TILE)_$(corner).lib $(SPARE_TILE_VIEWS)/$(TILE)_$(corner).spef)
SPARE_COMMON := flow/common/spare.tcl flow/spare.cfg.tcl flow/common/eco.tcl

# Place the clusters on the ECO'd tile and route their tie nets
$(SPARE_TILE_STAMPS)/spare.sha: $(ECO_TILE_FINAL) FORCE
	$(call write_stamp,flow/tile/spare.tcl $(SPARE_COMMON) $(TILE_COMMON) $(TILE_SDC_FILES) $(ECO_TILE_FINAL))
$(SPARE_TILE_DB) $(SPARE_TILE_DB:.odb=.def) &: $(SPARE_TILE_STAMPS)/spare.sha
	mkdir -p $(@D) $(SPARE_TILE_LOGS)
	FLOW_CFG=$(TILE_CFG) FLOW_IN=$(ECO_TILE_FINAL) FLOW_OUT=$(@D) FLOW_SDC=$(TILE_SDC) THREADS=$(TILE_ROUTE_THREADS) \
	  $(PNR_CMD) -exit flow/tile/spare.tcl > $(SPARE_TILE_LOGS)/11_spare.log 2>&1 || \
	  { tail -n 20 $(SPARE_TILE_LOGS)/11_spare.log; exit 1; }

$(SPARE_TILE_FINAL) $(SPARE_TILE_FINAL:.odb=.def) &: $(SPARE_TILE_DB)
	mkdir -p $(@D)
	cp $(SPARE_TILE_DB) $(SPARE_TILE_FINAL)
	cp $(SPARE_TILE_DB:.odb=.def) $(SPARE_TILE_FINAL:.odb=.def)

$(eval $(call tile_outputs,$(SPARE_TILE_FINAL),$(SPARE_TILE_GDS),$(SPARE_TILE_VIEWS),$(SPARE_TILE_STAMPS),$(SPARE_TILE_LOGS)))

.PHONY: spare-tile-final spare-tile-gds spare-tile-views
spare-tile-final: $(SPARE_TILE_FINAL)
spare-tile-gds: $(SPARE_TILE_GDS)
spare-tile-views: $(SPARE_TILE_VIEW_FILES)

# Top
# The top keeps its release 1.3 database, takes the spare tile's views and tunes
# its tile windows again on them, as release 1.3 did.
SPARE_TOP := build/spare/$(TOP)
SPARE_TOP_LOGS := $(SPARE_TOP)/logs
SPARE_TOP_STAMPS := $(SPARE_TOP)/stamps
SPARE_TOP_DB := $(SPARE_TOP)/11_spare/$(TOP).odb
SPARE_TOP_FINAL := $(SPARE_TOP)/final/$(TOP).odb
SPARE_TOP_GDS := $(SPARE_TOP)/final/$(TOP).gds
SPARE_TILE_VIEW_INPUTS := $(SPARE_TILE_VIEWS)/$(TILE).lef $(foreach corner,SS TT FF,$(SPARE_TILE_VIEWS)/$(TILE)_$(corner).lib)

$(SPARE_TOP_STAMPS)/spare.sha: $(ECO_TOP_FINAL) $(SPARE_TILE_VIEW_INPUTS) FORCE
	$(call write_stamp,flow/top/spare.tcl flow/top/window_tune.tcl flow/top/clock_balance.tcl $(SPARE_COMMON) \
	  $(TOP_COMMON) $(TOP_SDC_FILES) $(SPARE_TILE_VIEW_INPUTS) $(ECO_TOP_FINAL))
$(SPARE_TOP_DB) $(SPARE_TOP_DB:.odb=.def) $(SPARE_TOP_DB:.odb=.v) $(SPARE_TOP_DB:.odb=.spef) &: $(SPARE_TOP_STAMPS)/spare.sha
	mkdir -p $(@D) $(SPARE_TOP_LOGS)
	FLOW_CFG=$(TOP_CFG) FLOW_IN=$(ECO_TOP_FINAL) FLOW_OUT=$(@D) FLOW_SDC=$(TOP_SDC) TILE_VIEWS=$(SPARE_TILE_VIEWS) \
	  THREADS=$(TOP_ROUTE_THREADS) $(PNR_CMD) -exit flow/top/spare.tcl > $(SPARE_TOP_LOGS)/11_spare.log 2>&1 || \
	  { tail -n 20 $(SPARE_TOP_LOGS)/11_spare.log; exit 1; }

$(SPARE_TOP_FINAL) $(SPARE_TOP_FINAL:.odb=.def) $(SPARE_TOP_FINAL:.odb=.v) $(SPARE_TOP_FINAL:.odb=.spef) &: $(SPARE_TOP_DB)
	mkdir -p $(@D)
	for kind in odb def v spef; do cp $(SPARE_TOP_DB:.odb=.$$kind) $(SPARE_TOP_FINAL:.odb=.$$kind); done

$(SPARE_TOP_STAMPS)/gds.sha: $(SPARE_TOP_FINAL) $(SPARE_TILE_GDS) FORCE
	$(call write_stamp,flow/top/gds.py $(SPARE_TILE_VIEWS)/$(TILE).lef $(SPARE_TILE_GDS) $(SPARE_TOP_FINAL:.odb=.def))
$(SPARE_TOP_GDS): $(SPARE_TOP_STAMPS)/gds.sha
	mkdir -p $(SPARE_TOP_LOGS)
	GDS_DEF=$(SPARE_TOP_FINAL:.odb=.def) GDS_OUT=$@ GDS_TILE_LEF=$(SPARE_TILE_VIEWS)/$(TILE).lef GDS_TILE=$(SPARE_TILE_GDS) \
	  $(PYTHON_EXE) flow/top/gds.py > $(SPARE_TOP_LOGS)/gds.log 2>&1 || { tail -n 20 $(SPARE_TOP_LOGS)/gds.log; rm -f $@; exit 1; }

.PHONY: spare-top-final spare-top-gds spare
spare-top-final: $(SPARE_TOP_FINAL)
spare-top-gds: $(SPARE_TOP_GDS)
spare: spare-tile-gds spare-tile-views spare-top-gds
