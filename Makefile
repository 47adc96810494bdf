# Bolson-HVX build

include tools/tools.mk
-include tools/checks.mk

THREADS ?= 4
OPENROAD_CMD ?= openroad
# The layout stages extract their routes with OpenROAD, as sign-off does
export OPENROAD_CMD

.DEFAULT_GOAL := help
.PHONY: help FORCE

# Tile
TILE := hvx_tile
TILE_OUT ?= build/$(TILE)
TILE_CFG := flow/$(TILE).cfg.tcl
TILE_SDC ?= constraints/$(TILE)_func.sdc
TILE_SDC_FILES = $(wildcard constraints/$(TILE)*.sdc constraints/drivers.sdc)
TILE_SYNTH_NETLIST := build/$(TILE)/1_synth/$(TILE).v
TILE_NETLIST ?= $(TILE_SYNTH_NETLIST)
TILE_PICTURE_WIDTH ?= 360
TILE_SYNTH ?= yes
TILE_COMMON := flow/common/setup.tcl flow/common/extract.tcl $(TILE_CFG)
TILE_LOGS = $(TILE_OUT)/logs
TILE_STAMPS = $(TILE_OUT)/stamps

# Stage databases
TILE_FLOORPLAN := $(TILE_OUT)/2_floorplan/$(TILE).odb
TILE_PDN := $(TILE_OUT)/3_pdn/$(TILE).odb
TILE_SWAP := $(TILE_OUT)/4_1_scan_swap/$(TILE).odb
TILE_STITCH := $(TILE_OUT)/4_2_scan_stitch/$(TILE).odb
TILE_PLACE := $(TILE_OUT)/5_place/$(TILE).odb
TILE_CTS := $(TILE_OUT)/6_cts/$(TILE).odb
TILE_GRT := $(TILE_OUT)/7_grt/$(TILE).odb
TILE_ROUTE := $(TILE_OUT)/8_route/$(TILE).odb
TILE_ECO_DB := $(TILE_OUT)/9_eco/$(TILE).odb
TILE_FINAL := $(TILE_OUT)/final/$(TILE).odb
TILE_GDS := $(TILE_OUT)/final/$(TILE).gds

# GDS and views of a routed tile, for the signed-off tile and its ECO alike:
# database, GDS, views folder, stamps folder and logs folder.
# The GDS has the kit's cells as instances under the routed DEF, merged by
# KLayout. The views for the top are written one session a corner; the slow
# one writes the abstract and the netlist too.
PYTHON_EXE ?= python3
tile_view_run = mkdir -p $(3) $(4) && \
  FLOW_CFG=$(TILE_CFG) FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_SDC=$(TILE_SDC) VIEW_CORNER=$(1) \
  THREADS=$(TILE_ROUTE_THREADS) $(PNR_CMD) -exit flow/common/views.tcl > $(4)/views_$(1).log 2>&1 || \
  { tail -n 20 $(4)/views_$(1).log; exit 1; }
define tile_outputs
$(4)/gds.sha: $(1) FORCE
	$$(call write_stamp,flow/tile/gds.py $(1:.odb=.def))
$(2): $(4)/gds.sha
	mkdir -p $(5)
	GDS_DEF=$(1:.odb=.def) GDS_OUT=$$@ $$(PYTHON_EXE) flow/tile/gds.py > $(5)/gds.log 2>&1 || \
	  { tail -n 20 $(5)/gds.log; rm -f $$@; exit 1; }
$(4)/views.sha: $(1) FORCE
	$$(call write_stamp,flow/common/views.tcl $$(TILE_COMMON) $$(TILE_SDC_FILES) $$<)
$(3)/$(TILE)_SS.lib $(3)/$(TILE)_SS.spef $(3)/$(TILE).lef $(3)/$(TILE).v &: $(4)/views.sha
	$$(call tile_view_run,SS,$(1),$(3),$(5))
$(3)/$(TILE)_TT.lib $(3)/$(TILE)_TT.spef &: $(4)/views.sha
	$$(call tile_view_run,TT,$(1),$(3),$(5))
$(3)/$(TILE)_FF.lib $(3)/$(TILE)_FF.spef &: $(4)/views.sha
	$$(call tile_view_run,FF,$(1),$(3),$(5))
endef

# Top, whose rules come with its own settings
-include flow/top.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/ir.mk
-include flow/pictures.mk
-include flow/eco.mk
-include flow/eco_checks.mk
-include flow/metal_src.mk
-include flow/spare.mk
-include flow/metal.mk
-include flow/release_checks.mk

# Stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content, never on new dates alone.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Run one stage: script, input, output folder, log name, and a thread count
# in place of THREADS
tile_run = mkdir -p $(3) $(TILE_LOGS) && \
  FLOW_CFG=$(TILE_CFG) FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_SDC=$(TILE_SDC) THREADS=$(or $(5),$(THREADS)) \
  FLOW_HOOK=$(TILE_HOOK) \
  $(PNR_CMD) -exit flow/tile/$(1).tcl > $(TILE_LOGS)/$(4).log 2>&1 || \
  { tail -n 20 $(TILE_LOGS)/$(4).log; exit 1; }

# Synthesis of each level, by the rule in tools/tools.mk
define synth_level
$(1)_SYNTH_INPUTS = $$(wildcard rtl/*.sv) $$(wildcard constraints/*.sdc) tools/synth.tcl
build/$(2)/stamps/synth.sha: FORCE
	$$(call write_stamp,$$($(1)_SYNTH_INPUTS))
build/$(2)/stamps/synth.done: build/$(2)/stamps/synth.sha
	rm -f build/$(2)/1_synth/$(2).v
	$$(MAKE) --no-print-directory synth LEVEL=$(2) TOOL_THREADS=$$(THREADS)
	touch $$@
endef
$(eval $(call synth_level,TILE,$(TILE)))
$(eval $(call synth_level,TOP,bolson_hvx))

.PHONY: tile-synth top-synth
tile-synth: build/$(TILE)/stamps/synth.done
top-synth: build/bolson_hvx/stamps/synth.done

# The floorplan waits for synthesis when it reads synthesis's netlist, unless
# TILE_SYNTH=no takes that netlist as it stands
TILE_NETLIST_READY := $(if $(filter yes,$(TILE_SYNTH)),$(if $(filter $(TILE_SYNTH_NETLIST),$(TILE_NETLIST)),build/$(TILE)/stamps/synth.done))

# Tile stages
$(TILE_STAMPS)/floorplan.sha: $(TILE_NETLIST_READY) FORCE
	$(call write_stamp,flow/tile/floorplan.tcl $(TILE_COMMON) $(TILE_NETLIST))
$(TILE_FLOORPLAN) $(TILE_FLOORPLAN:.odb=.def) $(TILE_OUT)/pins/west.txt &: $(TILE_STAMPS)/floorplan.sha
	$(call tile_run,floorplan,$(TILE_NETLIST),$(@D),2_floorplan)

$(TILE_STAMPS)/pdn.sha: $(TILE_FLOORPLAN) FORCE
	$(call write_stamp,flow/tile/pdn.tcl $(TILE_COMMON) $<)
$(TILE_PDN) $(TILE_PDN:.odb=.def) &: $(TILE_STAMPS)/pdn.sha
	$(call tile_run,pdn,$(TILE_FLOORPLAN),$(@D),3_pdn)

$(TILE_STAMPS)/scan_swap.sha: $(TILE_PDN) FORCE
	$(call write_stamp,flow/tile/scan_swap.tcl $(TILE_COMMON) $<)
$(TILE_SWAP) $(TILE_SWAP:.odb=.def) &: $(TILE_STAMPS)/scan_swap.sha
	$(call tile_run,scan_swap,$(TILE_PDN),$(@D),4_1_scan_swap)

$(TILE_STAMPS)/scan_stitch.sha: $(TILE_SWAP) FORCE
	$(call write_stamp,flow/tile/scan_stitch.tcl $(TILE_COMMON) $(TILE_SDC_FILES) $<)
$(TILE_STITCH) $(TILE_STITCH:.odb=.def) &: $(TILE_STAMPS)/scan_stitch.sha
	$(call tile_run,scan_stitch,$(TILE_SWAP),$(@D),4_2_scan_stitch)

$(TILE_STAMPS)/place.sha: $(TILE_STITCH) FORCE
	$(call write_stamp,flow/tile/place.tcl $(TILE_COMMON) $(TILE_SDC_FILES) $<)
$(TILE_PLACE) $(TILE_PLACE:.odb=.def) &: $(TILE_STAMPS)/place.sha
	$(call tile_run,place,$(TILE_STITCH),$(@D),5_place)

# Static IR estimate of the placed grid at the virus activity
$(TILE_STAMPS)/ir.sha: $(TILE_PLACE) FORCE
	$(call write_stamp,flow/tile/ir.tcl $(TILE_COMMON) $(TILE_SDC_FILES) $<)
$(TILE_OUT)/ir/ir.rpt: $(TILE_STAMPS)/ir.sha
	$(call tile_run,ir,$(TILE_PLACE),$(@D),ir)

# Picture of the placed tile, drawn by OpenROAD from the DEF
$(TILE_STAMPS)/picture.sha: $(TILE_PLACE) FORCE
	$(call write_stamp,flow/common/picture.tcl $(TILE_CFG) $(TILE_PLACE:.odb=.def))
$(TILE_OUT)/pictures/$(TILE)_place.png: $(TILE_STAMPS)/picture.sha
	mkdir -p $(TILE_LOGS)
	QT_QPA_PLATFORM=offscreen FLOW_CFG=$(TILE_CFG) PICTURE_DEF=$(TILE_PLACE:.odb=.def) \
	  PICTURE_PNG=$@ PICTURE_WIDTH=$(TILE_PICTURE_WIDTH) $(OPENROAD_CMD) -no_splash -exit \
	  flow/common/picture.tcl > $(TILE_LOGS)/picture.log 2>&1 || { tail -n 20 $(TILE_LOGS)/picture.log; exit 1; }

# Clock tree, routes and ECO
# These stages always run on 8 threads, since their results change with the
# thread count. TILE_ECO=no takes the final database straight from the route.
TILE_ROUTE_THREADS := 8
TILE_ECO ?= yes
# Options of the place and route tool that OpenROAD lacks, kept with the tools
TILE_HOOK ?= $(wildcard tools/pnr_tile.tcl)

$(TILE_STAMPS)/cts.sha: $(TILE_PLACE) FORCE
	$(call write_stamp,flow/tile/cts.tcl $(TILE_COMMON) $(TILE_HOOK) $(TILE_SDC_FILES) $<)
$(TILE_CTS) $(TILE_CTS:.odb=.def) &: $(TILE_STAMPS)/cts.sha
	$(call tile_run,cts,$(TILE_PLACE),$(@D),6_cts,$(TILE_ROUTE_THREADS))

$(TILE_STAMPS)/grt.sha: $(TILE_CTS) FORCE
	$(call write_stamp,flow/tile/grt.tcl $(TILE_COMMON) $(TILE_SDC_FILES) $<)
$(TILE_GRT) $(TILE_GRT:.odb=.def) &: $(TILE_STAMPS)/grt.sha
	$(call tile_run,grt,$(TILE_CTS),$(@D),7_grt,$(TILE_ROUTE_THREADS))

$(TILE_STAMPS)/route.sha: $(TILE_GRT) FORCE
	$(call write_stamp,flow/tile/route.tcl $(TILE_COMMON) $(TILE_SDC_FILES) $<)
$(TILE_ROUTE) $(TILE_ROUTE:.odb=.def) &: $(TILE_STAMPS)/route.sha
	$(call tile_run,route,$(TILE_GRT),$(@D),8_route,$(TILE_ROUTE_THREADS))

# Timing ECO on the routes, timed by the tile's own extraction
$(TILE_STAMPS)/eco.sha: $(TILE_ROUTE) FORCE
	$(call write_stamp,flow/tile/eco.tcl flow/common/eco.tcl flow/common/north_tune.tcl $(TILE_COMMON) $(TILE_HOOK) $(TILE_SDC_FILES) $<)
$(TILE_ECO_DB) $(TILE_ECO_DB:.odb=.def) &: $(TILE_STAMPS)/eco.sha
	$(call tile_run,eco,$(TILE_ROUTE),$(@D),9_eco,$(TILE_ROUTE_THREADS))

TILE_FINAL_FROM := $(if $(filter yes,$(TILE_ECO)),$(TILE_ECO_DB),$(TILE_ROUTE))
$(TILE_FINAL) $(TILE_FINAL:.odb=.def) &: $(TILE_FINAL_FROM)
	mkdir -p $(@D)
	cp $(TILE_FINAL_FROM) $(TILE_FINAL)
	cp $(TILE_FINAL_FROM:.odb=.def) $(TILE_FINAL:.odb=.def)

# GDS and views for the top
TILE_HANDOFF := $(TILE_OUT)/views
TILE_HANDOFF_FILES := $(TILE_HANDOFF)/$(TILE).lef $(TILE_HANDOFF)/$(TILE).v \
  $(foreach corner,SS TT FF,$(TILE_HANDOFF)/$(TILE)_$(corner).lib $(TILE_HANDOFF)/$(TILE)_$(corner).spef)
$(eval $(call tile_outputs,$(TILE_FINAL),$(TILE_GDS),$(TILE_HANDOFF),$(TILE_STAMPS),$(TILE_LOGS)))

# Picture of the routed tile
$(TILE_STAMPS)/route_picture.sha: $(TILE_FINAL) FORCE
	$(call write_stamp,flow/common/picture.tcl $(TILE_CFG) $(TILE_FINAL:.odb=.def))
$(TILE_OUT)/pictures/$(TILE)_route.png: $(TILE_STAMPS)/route_picture.sha
	mkdir -p $(TILE_LOGS)
	QT_QPA_PLATFORM=offscreen FLOW_CFG=$(TILE_CFG) PICTURE_DEF=$(TILE_FINAL:.odb=.def) \
	  PICTURE_PNG=$@ PICTURE_WIDTH=$(TILE_PICTURE_WIDTH) $(OPENROAD_CMD) -no_splash -exit \
	  flow/common/picture.tcl > $(TILE_LOGS)/route_picture.log 2>&1 || { tail -n 20 $(TILE_LOGS)/route_picture.log; exit 1; }

.PHONY: tile-floorplan tile-pdn tile-scan tile-place tile-ir tile-picture tile-check-floorplan tile-clean
.PHONY: tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-views tile-route-picture
tile-floorplan: $(TILE_FLOORPLAN)
tile-pdn: $(TILE_PDN)
tile-scan: $(TILE_STITCH)
tile-place: $(TILE_PLACE)
tile-ir: $(TILE_OUT)/ir/ir.rpt
tile-picture: $(TILE_OUT)/pictures/$(TILE)_place.png
tile-cts: $(TILE_CTS)
tile-grt: $(TILE_GRT)
tile-route: $(TILE_ROUTE)
tile-eco: $(TILE_ECO_DB)
tile-final: $(TILE_FINAL)
tile-gds: $(TILE_GDS)
tile-views: $(TILE_HANDOFF_FILES)
tile-route-picture: $(TILE_OUT)/pictures/$(TILE)_route.png

# Check the placed tile against the floorplan and scan targets
tile-check-floorplan: $(TILE_SWAP) $(TILE_PLACE)
	$(OPENROAD_CMD) -no_splash -python scripts/check_floorplan.py \
	  --floorplan $(TILE_SWAP:.odb=.def) --placed $(TILE_PLACE:.odb=.def)

# Remove the tile's layout stages; synthesis's folder stays
tile-clean:
	rm -rf $(TILE_OUT)/2_* $(TILE_OUT)/3_* $(TILE_OUT)/4_* $(TILE_OUT)/5_* $(TILE_OUT)/6_* $(TILE_OUT)/7_* \
	  $(TILE_OUT)/8_* $(TILE_OUT)/9_* $(TILE_OUT)/final $(TILE_HANDOFF) $(TILE_OUT)/pins \
	  $(TILE_OUT)/ir $(TILE_OUT)/pictures $(TILE_LOGS) $(filter-out %/synth.sha %/synth.done,$(wildcard $(TILE_STAMPS)/*))

# Both levels
.PHONY: floorplan pdn scan place check-floorplan
floorplan: tile-floorplan top-floorplan
pdn: tile-pdn top-pdn
scan: tile-scan top-scan
place: tile-place top-place
check-floorplan: tile-check-floorplan top-check-floorplan

# Hold the placed top to its floorplan and scan targets, with the tile views that it was placed on
.PHONY: top-check-floorplan
top-check-floorplan:
	$(OPENROAD_CMD) -no_splash -python scripts/check_top_floorplan.py \
	  --tile-lef $(TOP_VIEWS)/$(TILE).lef --placed $(TOP_PLACE:.odb=.def)

# Flow check of each level's last stage
# It reads the stage's database, SPEF and router report, and times each mode in
# a session of its own. No stage is a prerequisite, so the check never reruns
# the layout, and a missing file fails it.
define flow_check
	@mkdir -p $(3)
	@rm -f $(3)/flow_check.status
	@{ FLOW_CFG=$(1) FLOW_IN=$(2) FLOW_OUT=$(3) CHECK_MODES='$(4)' THREADS=$(THREADS) $(5) \
	  $(PNR_CMD) -exit scripts/flow_check.tcl; echo $$? > $(3)/flow_check.status; } 2>&1 | \
	  tee $(3)/flow_check.log | grep --line-buffered '^flow_check'; \
	  if [ "$$(cat $(3)/flow_check.status 2>/dev/null)" != 0 ] || ! grep -q '^flow_check: PASS$$' $(3)/flow_check.log; then \
	    grep -q '^flow_check: FAIL$$' $(3)/flow_check.log || tail -n 20 $(3)/flow_check.log; exit 1; fi
endef

TILE_FLOW_CHECK_DB ?= $(TILE_FINAL_FROM)
TILE_FLOW_CHECK_OUT ?= $(TILE_OUT)/flow_check
TILE_FLOW_CHECK_MODES ?= func constraints/$(TILE)_func.sdc shift constraints/$(TILE)_shift.sdc
TOP_FLOW_CHECK_DB ?= $(TOP_ECO)
TOP_FLOW_CHECK_OUT ?= $(TOP_OUT)/flow_check
TOP_FLOW_CHECK_MODES ?= func constraints/$(TOP)_func.sdc shift constraints/$(TOP)_shift.sdc

.PHONY: flow-check tile-flow-check top-flow-check
flow-check: tile-flow-check top-flow-check
tile-flow-check:
	$(call flow_check,$(TILE_CFG),$(TILE_FLOW_CHECK_DB),$(TILE_FLOW_CHECK_OUT),$(TILE_FLOW_CHECK_MODES))
top-flow-check:
	$(call flow_check,$(TOP_CFG),$(TOP_FLOW_CHECK_DB),$(TOP_FLOW_CHECK_OUT),$(TOP_FLOW_CHECK_MODES),TILE_VIEWS=$(TOP_VIEWS))

# A top stage that flow/top.mk does not define yet
top-%:
	@echo "flow/top.mk has no rule for top-$*" >&2; exit 1

help:
	@echo "make tile-STAGE or top-STAGE, or STAGE for both levels; stages in order:"
	@echo "  synth floorplan pdn scan place (tile-ir, tile-picture, check-floorplan after place)"
	@echo "  tile: cts grt route eco final gds views route-picture"
	@echo "  top: cts grt route eco final gds route-picture (top-views before the floorplan)"
	@echo "tile-flow-check, top-flow-check, or flow-check for both: the last stage's constraints, supply pins,"
	@echo "  wires, router report and slack in each mode and corner, after final"
	@echo "checks on routed levels: flat-timing (FLAT_CLOCKS=propagated, FLAT_MIN_SLACK=0), port-skew (SKEW_LIMIT=20), ir-report"
	@echo "  results in build/flat and build/port_skew; IR_TILE_LIMIT and IR_TOP_LIMIT tighten the IR shares"
	@echo "check-views: hand-off views against routed and flat timing (VIEWS_BUILD=build, VIEWS_TOLERANCE=2), in build/check_views"
	@echo "eco, spare, metal: releases 1.3 and 1.4 on the layouts before them; checks with the prefix eco-, spare- or metal-"
	@echo "signoff: every release to GDS, the eight sign-off runs and every check above (SIGNOFF_RECORD=1, SIGNOFF_JOBS=4,"
	@echo "  SIGNOFF_MEMORY_GB=43, SIGNOFF_STEPS, SIGNOFF_DRY=1), a line per step and a verdict; logs in build/signoff_run"
	@echo "handoff: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the func and shift SDCs of both levels,"
	@echo "  in build/handoff/LEVEL; pin-order writes the edges' pin orders in doc/pins, pin-order-check compares them"
	@echo "ir-virus: sign-off's power and IR of both levels at the virus load, maps and hot spots in build/ir_virus"
	@echo "  metal-ir-virus: the maps and hot spots from the metal layouts' sign-off runs, in build/metal/ir_virus"
	@echo "  metal-ir-hot-spots: fails where either metal level has a hot spot at the virus power (make signoff runs it)"
	@echo "pictures: units, clock trees and worst setup paths in runs/pictures (TILE_PATH_REPORT, TOP_PATH_REPORT)"
	@echo "THREADS=$(THREADS); databases and logs under build/LEVEL/"

# Continuous integration, as the README gives it
.PHONY: ci
ci:
	bash scripts/ci.sh
