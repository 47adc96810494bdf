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
TOP_COMMON := flow/common/setup.tcl flow/common/extract.tcl $(TOP_CFG)
TOP_LOGS = $(TOP_OUT)/logs
TOP_STAMPS = $(TOP_OUT)/stamps

# The tile as the top sees it
# The top reads the views that the routed tile hands off: they match the tile's own sign-off
# timing, where views written here by openroad read its clock some 40 ps early.
# TOP_VIEWS=$(OWN_VIEWS) starts the top on views written here from the tile's placed DEF instead.
HANDED_VIEWS := $(TILE_OUT)/views
OWN_VIEWS := $(TOP_OUT)/views
TOP_VIEWS ?= $(HANDED_VIEWS)
TILE_VIEWS_DEF ?= $(TILE_PLACE:.odb=.def)
TILE_VIEW_FILES = $(TOP_VIEWS)/$(TILE).lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/$(TILE)_$(corner).lib)

# Stage databases
TOP_FLOORPLAN := $(TOP_OUT)/2_floorplan/$(TOP).odb
TOP_PDN := $(TOP_OUT)/3_pdn/$(TOP).odb
TOP_SWAP := $(TOP_OUT)/4_1_scan_swap/$(TOP).odb
TOP_STITCH := $(TOP_OUT)/4_2_scan_stitch/$(TOP).odb
TOP_PLACE := $(TOP_OUT)/5_place/$(TOP).odb
TOP_CTS := $(TOP_OUT)/6_cts/$(TOP).odb
TOP_GRT := $(TOP_OUT)/7_grt/$(TOP).odb
TOP_ROUTE := $(TOP_OUT)/8_route/$(TOP).odb
TOP_ECO := $(TOP_OUT)/9_eco/$(TOP).odb
TOP_FINAL := $(TOP_OUT)/final/$(TOP).odb
TOP_GDS := $(TOP_OUT)/final/$(TOP).gds

# Run one stage: script, input, output folder, log name, and a thread count in place of THREADS
top_run = mkdir -p $(3) $(TOP_LOGS) && \
  FLOW_CFG=$(TOP_CFG) FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_SDC=$(TOP_SDC) TILE_VIEWS=$(TOP_VIEWS) \
  THREADS=$(or $(5),$(THREADS)) $(PNR_CMD) -exit flow/top/$(1).tcl > $(TOP_LOGS)/$(4).log 2>&1 || \
  { tail -n 20 $(TOP_LOGS)/$(4).log; exit 1; }

# Write one corner's tile view in openroad, from the tile's DEF
top_view_run = mkdir -p $(OWN_VIEWS) $(TOP_LOGS) && \
  FLOW_CFG=$(TILE_CFG) FLOW_IN=$(TILE_VIEWS_DEF) FLOW_OUT=$(OWN_VIEWS) FLOW_SDC=$(TILE_SDC) VIEW_CORNER=$(1) \
  THREADS=$(THREADS) $(OPENROAD_CMD) -no_splash -exit flow/top/tile_views.tcl > $(TOP_LOGS)/views_$(1).log 2>&1 || \
  { tail -n 20 $(TOP_LOGS)/views_$(1).log; exit 1; }

# The floorplan waits for synthesis when it reads synthesis's netlist, unless
# TOP_SYNTH=no takes that netlist as it stands
TOP_NETLIST_READY := $(if $(filter yes,$(TOP_SYNTH)),$(if $(filter $(TOP_SYNTH_NETLIST),$(TOP_NETLIST)),build/$(TOP)/stamps/synth.done))

# Tile views, one session a corner; the slow one writes the abstract too
$(TOP_STAMPS)/views.sha: $(TILE_VIEWS_DEF) FORCE
	$(call write_stamp,flow/top/tile_views.tcl flow/common/setup.tcl $(TILE_CFG) $(TILE_SDC_FILES) $<)
$(OWN_VIEWS)/$(TILE)_SS.lib $(OWN_VIEWS)/$(TILE).lef &: $(TOP_STAMPS)/views.sha
	$(call top_view_run,SS)
$(OWN_VIEWS)/$(TILE)_TT.lib: $(TOP_STAMPS)/views.sha
	$(call top_view_run,TT)
$(OWN_VIEWS)/$(TILE)_FF.lib: $(TOP_STAMPS)/views.sha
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

# Scan flops in place of the top's own flops
$(TOP_STAMPS)/scan_swap.sha: $(TOP_PDN) FORCE
	$(call write_stamp,flow/top/scan_swap.tcl $(TOP_COMMON) $<)
$(TOP_SWAP) $(TOP_SWAP:.odb=.def) &: $(TOP_STAMPS)/scan_swap.sha
	$(call top_run,scan_swap,$(TOP_PDN),$(@D),4_1_scan_swap)

# Chains 10 to 12 stitched by location after a first placement
TOP_SCAN_SCRIPTS := flow/top/scan.tcl flow/top/units.tcl
$(TOP_STAMPS)/scan_stitch.sha: $(TOP_SWAP) $(TILE_VIEW_FILES) FORCE
	$(call write_stamp,flow/top/scan_stitch.tcl $(TOP_SCAN_SCRIPTS) $(TOP_COMMON) $(TOP_SDC_FILES) $(TILE_VIEW_FILES) $<)
$(TOP_STITCH) $(TOP_STITCH:.odb=.def) $(TOP_OUT)/4_2_scan_stitch/scan_chains.rpt &: $(TOP_STAMPS)/scan_stitch.sha
	$(call top_run,scan_stitch,$(TOP_SWAP),$(@D),4_2_scan_stitch)

# Check every chain of a stage's database
# A failed check leaves no report, and placement waits for the stitch's.
top_check_scan = mkdir -p $(TOP_LOGS) && \
  FLOW_CFG=$(TOP_CFG) FLOW_IN=$(1) FLOW_OUT=$(2) THREADS=$(THREADS) $(PNR_CMD) -exit flow/top/check_scan.tcl \
  > $(TOP_LOGS)/$(3).log 2>&1 || { rm -f $(2)/scan_check.rpt; grep '^check_scan' $(TOP_LOGS)/$(3).log | tail -n 20; exit 1; }
$(TOP_STAMPS)/check_scan_stitch.sha: $(TOP_STITCH) FORCE
	$(call write_stamp,flow/top/check_scan.tcl flow/top/scan.tcl $(TOP_CFG) $<)
$(TOP_OUT)/4_2_scan_stitch/scan_check.rpt: $(TOP_STAMPS)/check_scan_stitch.sha
	$(call top_check_scan,$(TOP_STITCH),$(@D),check_scan_4_2)

# Placement and setup repair at SS
$(TOP_STAMPS)/place.sha: $(TOP_STITCH) $(TILE_VIEW_FILES) FORCE | $(TOP_OUT)/4_2_scan_stitch/scan_check.rpt
	$(call write_stamp,flow/top/place.tcl flow/top/units.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TILE_VIEW_FILES) $<)
$(TOP_PLACE) $(TOP_PLACE:.odb=.def) &: $(TOP_STAMPS)/place.sha
	$(call top_run,place,$(TOP_STITCH),$(@D),5_place)

# Clock trees early at the tiles by their insertion delay, then setup and hold repair
# The tree and route stages always run on 8 threads, since their results change with the count.
TOP_ROUTE_THREADS := 8
TOP_ROUTE_SCRIPTS := flow/top/clock_balance.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TILE_VIEW_FILES)
$(TOP_STAMPS)/cts.sha: $(TOP_PLACE) $(TILE_VIEW_FILES) FORCE
	$(call write_stamp,flow/top/cts.tcl $(TOP_ROUTE_SCRIPTS) $<)
$(TOP_CTS) $(TOP_CTS:.odb=.def) &: $(TOP_STAMPS)/cts.sha
	$(call top_run,cts,$(TOP_PLACE),$(@D),6_cts,$(TOP_ROUTE_THREADS))

# Global route up to M7 and repair on its wires
$(TOP_STAMPS)/grt.sha: $(TOP_CTS) FORCE
	$(call write_stamp,flow/top/grt.tcl $(TOP_ROUTE_SCRIPTS) $<)
$(TOP_GRT) $(TOP_GRT:.odb=.def) &: $(TOP_STAMPS)/grt.sha
	$(call top_run,grt,$(TOP_CTS),$(@D),7_grt,$(TOP_ROUTE_THREADS))

# Detailed route, fill, netlist and parasitics
$(TOP_STAMPS)/route.sha: $(TOP_GRT) FORCE
	$(call write_stamp,flow/top/route.tcl $(TOP_ROUTE_SCRIPTS) $<)
$(TOP_ROUTE) $(TOP_ROUTE:.odb=.def) $(TOP_ROUTE:.odb=.v) $(TOP_ROUTE:.odb=.spef) &: $(TOP_STAMPS)/route.sha
	$(call top_run,route,$(TOP_GRT),$(@D),8_route,$(TOP_ROUTE_THREADS))

# Timing ECO on the extracted routes
$(TOP_STAMPS)/eco.sha: $(TOP_ROUTE) FORCE
	$(call write_stamp,flow/top/eco.tcl flow/common/eco.tcl flow/common/north_tune.tcl $(TOP_ROUTE_SCRIPTS) $<)
$(TOP_ECO) $(TOP_ECO:.odb=.def) $(TOP_ECO:.odb=.v) $(TOP_ECO:.odb=.spef) &: $(TOP_STAMPS)/eco.sha
	$(call top_run,eco,$(TOP_ROUTE),$(@D),9_eco,$(TOP_ROUTE_THREADS))

# Final database, checked for its chains
$(TOP_FINAL) $(TOP_FINAL:.odb=.def) $(TOP_FINAL:.odb=.v) $(TOP_FINAL:.odb=.spef) &: $(TOP_ECO)
	mkdir -p $(@D)
	for kind in odb def v spef; do cp $(TOP_ECO:.odb=.$$kind) $(TOP_FINAL:.odb=.$$kind); done
$(TOP_STAMPS)/check_scan_final.sha: $(TOP_FINAL) FORCE
	$(call write_stamp,flow/top/check_scan.tcl flow/top/scan.tcl $(TOP_CFG) $<)
$(TOP_OUT)/final/scan_check.rpt: $(TOP_STAMPS)/check_scan_final.sha
	$(call top_check_scan,$(TOP_FINAL),$(@D),check_scan_final)

# GDS: the kit's cells and the routed tile as instances under the routed DEF, merged by KLayout
TILE_GDS_FILE ?= $(TILE_OUT)/final/$(TILE).gds
PYTHON_EXE ?= python3
$(TOP_STAMPS)/gds.sha: $(TOP_FINAL) $(TILE_GDS_FILE) FORCE
	$(call write_stamp,flow/top/gds.py $(TOP_VIEWS)/$(TILE).lef $(TILE_GDS_FILE) $(TOP_FINAL:.odb=.def))
$(TOP_GDS): $(TOP_STAMPS)/gds.sha
	mkdir -p $(TOP_LOGS)
	GDS_DEF=$(TOP_FINAL:.odb=.def) GDS_OUT=$@ GDS_TILE_LEF=$(TOP_VIEWS)/$(TILE).lef GDS_TILE=$(TILE_GDS_FILE) \
	  $(PYTHON_EXE) flow/top/gds.py > $(TOP_LOGS)/gds.log 2>&1 || { tail -n 20 $(TOP_LOGS)/gds.log; rm -f $@; exit 1; }

# Picture of the routed top
$(TOP_STAMPS)/route_picture.sha: $(TOP_FINAL) FORCE
	$(call write_stamp,flow/common/picture.tcl $(TOP_CFG) $(TOP_FINAL:.odb=.def))
$(TOP_OUT)/pictures/$(TOP)_route.png: $(TOP_STAMPS)/route_picture.sha
	mkdir -p $(TOP_LOGS)
	QT_QPA_PLATFORM=offscreen FLOW_CFG=$(TOP_CFG) TILE_VIEWS=$(TOP_VIEWS) PICTURE_DEF=$(TOP_FINAL:.odb=.def) \
	  PICTURE_PNG=$@ PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) $(OPENROAD_CMD) -no_splash -exit \
	  flow/common/picture.tcl > $(TOP_LOGS)/route_picture.log 2>&1 || { tail -n 20 $(TOP_LOGS)/route_picture.log; exit 1; }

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

.PHONY: top-views top-floorplan top-pdn top-scan top-place top-cts top-grt top-route top-eco top-final top-gds
.PHONY: top-route-picture top-ir top-picture top-clean
top-views: $(TILE_VIEW_FILES)
top-floorplan: $(TOP_FLOORPLAN)
top-pdn: $(TOP_PDN)
top-scan: $(TOP_OUT)/4_2_scan_stitch/scan_check.rpt
top-place: $(TOP_PLACE)
top-cts: $(TOP_CTS)
top-grt: $(TOP_GRT)
top-route: $(TOP_ROUTE)
top-eco: $(TOP_ECO)
top-final: $(TOP_FINAL) $(TOP_OUT)/final/scan_check.rpt
top-gds: $(TOP_GDS)
top-route-picture: $(TOP_OUT)/pictures/$(TOP)_route.png
top-ir: $(TOP_OUT)/ir/VDD.rpt
top-picture: $(TOP_OUT)/pictures/$(TOP)_place.png

# Remove the top's layout stages and views; synthesis's folder stays
top-clean:
	rm -rf $(TOP_OUT)/2_* $(TOP_OUT)/3_* $(TOP_OUT)/4_* $(TOP_OUT)/5_* $(TOP_OUT)/6_* $(TOP_OUT)/7_* \
    $(TOP_OUT)/8_* $(TOP_OUT)/9_* $(TOP_OUT)/final $(TOP_OUT)/pins $(OWN_VIEWS) \
	  $(TOP_OUT)/ir $(TOP_OUT)/pictures $(TOP_LOGS) $(filter-out %/synth.sha %/synth.done,$(wildcard $(TOP_STAMPS)/*))
