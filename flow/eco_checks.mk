# Bolson-HVX checks of the ECO'd layouts

# Inputs and results
# The ECO keeps every flop and its chain, so the frozen stitch reports still describe the chains,
# and the tile's scan-swapped floorplan is the frozen one.
ECO_LAYOUTS ?= build/eco
ECO_CHECKS ?= build/eco/checks
ECO_TILE_DESIGN ?= designs/$(TILE)_eco.json
ECO_TOP_DESIGN ?= designs/$(TOP)_eco.json
ECO_TILE_STITCH_REPORT ?= $(TILE_OUT)/4_2_scan_stitch/scan_chains.rpt
ECO_TOP_STITCH_REPORT ?= $(TOP_OUT)/4_2_scan_stitch/scan_chains.rpt
ECO_TILE_SWAP_DEF ?= $(TILE_SWAP:.odb=.def)
ECO_FROZEN_TILE_LEF ?= $(TILE_HANDOFF)/$(TILE).lef
ECO_VIEWS_LEVELS ?= hvx_tile flat

ECO_TILE_FINAL_DIR = $(ECO_LAYOUTS)/$(TILE)/final
ECO_TILE_VIEW_DIR = $(ECO_LAYOUTS)/$(TILE)/views
ECO_TOP_FINAL_DIR = $(ECO_LAYOUTS)/$(TOP)/final
ECO_TILE_ROUTED = $(ECO_TILE_VIEW_DIR)/$(TILE).v $(foreach corner,SS FF,$(ECO_TILE_VIEW_DIR)/$(TILE)_$(corner).spef)
ECO_TOP_ROUTED = $(ECO_TOP_FINAL_DIR)/$(TOP).v $(ECO_TOP_FINAL_DIR)/$(TOP).spef

# Every check reads the layouts as they stand and names no stage as a prerequisite, so it never
# starts the ECO or the frozen flow. A missing input fails it.
eco_need = for file in $(1); do \
  test -f $$file || { echo "eco_checks: FAIL: missing $$file"; exit 1; }; done
ECO_MAKE_FLAGS = --no-print-directory CHECK_LAYOUTS=$(ECO_LAYOUTS)

# Run a command with its output kept in a log, and fail on its exit status
define eco_logged
	@mkdir -p $(dir $(2))
	@rm -f $(2).status
	@{ $(1); echo $$? > $(2).status; } 2>&1 | tee $(2)
	@test "$$(cat $(2).status 2>/dev/null)" = 0
endef

.PHONY: eco-scan-sim eco-tile-scan-sim eco-top-scan-sim eco-xcheck eco-tile-xcheck eco-top-xcheck
.PHONY: eco-flat-timing eco-port-skew eco-vt-share eco-check-floorplan eco-tile-check-floorplan
.PHONY: eco-top-check-floorplan eco-equiv eco-tile-equiv eco-top-equiv eco-check-views eco-pin-order-check

# Scan shift
# The tile's netlist is written from its ECO'd database; the top's is the ECO's own.
eco-scan-sim: eco-tile-scan-sim eco-top-scan-sim
eco-tile-scan-sim:
	@$(call eco_need,$(ECO_TILE_FINAL_DIR)/$(TILE).odb $(ECO_TILE_STITCH_REPORT))
	@$(MAKE) $(ECO_MAKE_FLAGS) tile-scan-sim EQUIV_OUT=$(ECO_CHECKS)/scan_sim/netlists SCAN_SIM_OUT=$(ECO_CHECKS)/scan_sim \
	  TILE_STITCH_REPORT=$(ECO_TILE_STITCH_REPORT)
eco-top-scan-sim:
	@$(call eco_need,$(ECO_TILE_FINAL_DIR)/$(TILE).odb $(ECO_TOP_FINAL_DIR)/$(TOP).v)
	@$(call eco_need,$(ECO_TILE_STITCH_REPORT) $(ECO_TOP_STITCH_REPORT))
	@$(MAKE) $(ECO_MAKE_FLAGS) top-scan-sim EQUIV_OUT=$(ECO_CHECKS)/scan_sim/netlists SCAN_SIM_OUT=$(ECO_CHECKS)/scan_sim \
	  TILE_STITCH_REPORT=$(ECO_TILE_STITCH_REPORT) TOP_STITCH_REPORT=$(ECO_TOP_STITCH_REPORT)

# Four-state reset on the patched RTL
eco-xcheck: eco-tile-xcheck eco-top-xcheck
eco-tile-xcheck:
	@$(MAKE) $(ECO_MAKE_FLAGS) xcheck-level XCHECK_TOP=$(TILE) XCHECK_DESIGN=$(ECO_TILE_DESIGN) XCHECK_OUT=$(ECO_CHECKS)/xcheck
eco-top-xcheck:
	@$(MAKE) $(ECO_MAKE_FLAGS) xcheck-level XCHECK_TOP=$(TOP) XCHECK_DESIGN=$(ECO_TOP_DESIGN) XCHECK_OUT=$(ECO_CHECKS)/xcheck

# Clock gate checks of the benches on the patched RTL
# The clock gates and their enables are as frozen; these checks catch the
# surviving mutants of the ECO'd levels, whose extra loads no port shows.
.PHONY: eco-whitebox
eco-whitebox: $(ECO_SRC)/applied
	@$(MAKE) $(ECO_MAKE_FLAGS) whitebox WHITEBOX_TILE_DESIGN=$(ECO_TILE_DESIGN) WHITEBOX_TOP_DESIGN=$(ECO_TOP_DESIGN) \
	  WHITEBOX_OUT=$(ECO_CHECKS)/whitebox

# Clock gate mutants against those checks
# Each mutation of the list runs on its own copy of the sources, after an unmutated copy passes.
# Release 1.4's sources are made in a sub-make, because their rules are read after this file.
WHITEBOX_MUTATIONS ?= tests/whitebox_mutations.txt
WHITEBOX_MUTANT_CPUS ?= $(TOOL_THREADS)
METAL_TILE_DESIGN ?= designs/$(TILE)_metal.json
METAL_TOP_DESIGN ?= designs/$(TOP)_metal.json
METAL_CHECKS ?= build/metal/checks
whitebox_mutants = MAKE="$(MAKE)" python3 scripts/whitebox_mutants.py --mutations $(WHITEBOX_MUTATIONS) \
  --cpus $(WHITEBOX_MUTANT_CPUS) --tile-design $(1) --top-design $(2) --out $(3)
.PHONY: eco-whitebox-mutants metal-whitebox-mutants
eco-whitebox-mutants: $(ECO_SRC)/applied
	$(call eco_logged,$(call whitebox_mutants,$(ECO_TILE_DESIGN),$(ECO_TOP_DESIGN),$(ECO_CHECKS)/whitebox_mutants),$(ECO_CHECKS)/whitebox_mutants/whitebox_mutants.log)
metal-whitebox-mutants:
	@$(MAKE) --no-print-directory $(METAL_SRC)/applied
	$(call eco_logged,$(call whitebox_mutants,$(METAL_TILE_DESIGN),$(METAL_TOP_DESIGN),$(METAL_CHECKS)/whitebox_mutants),$(METAL_CHECKS)/whitebox_mutants/whitebox_mutants.log)

# Flat timing and port-register skew of the routed hierarchy
eco-flat-timing:
	@$(call eco_need,$(ECO_TILE_ROUTED) $(ECO_TOP_ROUTED))
	@$(MAKE) $(ECO_MAKE_FLAGS) flat-timing FLAT_OUT=$(ECO_CHECKS)/flat
eco-port-skew:
	@$(call eco_need,$(ECO_TILE_ROUTED) $(ECO_TOP_ROUTED) $(foreach corner,SS FF,$(ECO_TILE_VIEW_DIR)/$(TILE)_$(corner).lib))
	@$(MAKE) $(ECO_MAKE_FLAGS) port-skew FLAT_OUT=$(ECO_CHECKS)/flat SKEW_OUT=$(ECO_CHECKS)/port_skew

# SLVT share of each final layout
eco-vt-share:
	$(call eco_logged,$(MAKE) $(ECO_MAKE_FLAGS) vt-share,$(ECO_CHECKS)/vt_share/vt_share.log)

# Floorplan checks
# The tile's check reads the frozen scan-swapped floorplan for its utilization, and the ECO'd final
# layout for everything else. Strip the signal routes from that layout first, because the check
# cannot walk routed wires in OpenROAD's Python and stops there. The routes' layers are then left
# to the router's own limits.
ECO_UNROUTED_DEF = $(ECO_CHECKS)/floorplan/$(TILE)_unrouted.def
ECO_TILE_FLOORPLAN = $(OPENROAD_CMD) -no_splash -python scripts/check_floorplan.py \
  --floorplan $(ECO_TILE_SWAP_DEF) --placed $(ECO_UNROUTED_DEF)
ECO_TOP_FLOORPLAN = $(OPENROAD_CMD) -no_splash -python scripts/check_top_floorplan.py \
  --tile-lef $(ECO_TILE_VIEW_DIR)/$(TILE).lef --placed $(ECO_TOP_FINAL_DIR)/$(TOP).def
eco-check-floorplan: eco-tile-check-floorplan eco-top-check-floorplan
eco-tile-check-floorplan:
	@$(call eco_need,$(ECO_TILE_SWAP_DEF) $(ECO_TILE_FINAL_DIR)/$(TILE).def)
	@mkdir -p $(dir $(ECO_UNROUTED_DEF))
	@echo "eco_checks: writing $(ECO_UNROUTED_DEF) from $(ECO_TILE_FINAL_DIR)/$(TILE).def"
	@awk '$$1 == "NETS" { nets = 1 } $$1 == "END" && $$2 == "NETS" { nets = 0 } \
	  nets && ($$1 == "NEW" || ($$1 == "+" && $$2 ~ /^(ROUTED|FIXED|COVER)$$/)) { if ($$NF ~ /;$$/) print "      ;"; next } \
	  nets && / (ROUTED|FIXED|COVER|NEW) / { left++ } { print } END { exit (left > 0) }' \
	  $(ECO_TILE_FINAL_DIR)/$(TILE).def > $(ECO_UNROUTED_DEF) || \
	  { echo "eco_checks: FAIL: routes left in $(ECO_UNROUTED_DEF)"; exit 1; }
	$(call eco_logged,$(ECO_TILE_FLOORPLAN),$(ECO_CHECKS)/floorplan/$(TILE).log)
eco-top-check-floorplan:
	@$(call eco_need,$(ECO_TILE_VIEW_DIR)/$(TILE).lef $(ECO_TOP_FINAL_DIR)/$(TOP).def)
	$(call eco_logged,$(ECO_TOP_FLOORPLAN),$(ECO_CHECKS)/floorplan/$(TOP).log)

# Equivalence with the patched RTL
eco-equiv: eco-tile-equiv eco-top-equiv
eco-tile-equiv:
	@$(call eco_need,$(ECO_TILE_FINAL_DIR)/$(TILE).odb)
	@$(MAKE) $(ECO_MAKE_FLAGS) tile-equiv EQUIV_OUT=$(ECO_CHECKS)/equiv TILE_EQUIV_DESIGN=$(ECO_TILE_DESIGN)
eco-top-equiv:
	@$(call eco_need,$(ECO_TOP_FINAL_DIR)/$(TOP).v)
	@$(MAKE) $(ECO_MAKE_FLAGS) top-equiv EQUIV_OUT=$(ECO_CHECKS)/equiv TOP_EQUIV_DESIGN=$(ECO_TOP_DESIGN)

# Views of the ECO'd tile
# The Liberty views are held to the ECO'd tile and to the flat top. The ECO writes no views of the
# top, so its own level is left out unless ECO_VIEWS_LEVELS names it. The abstract must keep the
# frozen tile's outline and pins, since the top keeps its frozen floorplan and routes; only its
# obstructions may change.
ECO_LEF_OUT = $(ECO_CHECKS)/check_views/lef
eco-check-views:
	@$(call eco_need,$(ECO_TILE_VIEW_DIR)/$(TILE).lef $(ECO_FROZEN_TILE_LEF))
	@mkdir -p $(ECO_LEF_OUT)
	@echo "check_views: $(ECO_TILE_VIEW_DIR)/$(TILE).lef against $(ECO_FROZEN_TILE_LEF), obstructions left out"
	@for lef in $(ECO_FROZEN_TILE_LEF):frozen $(ECO_TILE_VIEW_DIR)/$(TILE).lef:eco; do \
	  awk '$$1 == "OBS" { obs = 1; next } obs && $$1 == "END" && NF == 1 { obs = 0; next } !obs' \
	    $${lef%:*} > $(ECO_LEF_OUT)/$${lef##*:}.lef || exit 1; done
	@diff $(ECO_LEF_OUT)/frozen.lef $(ECO_LEF_OUT)/eco.lef > $(ECO_LEF_OUT)/lef.diff; echo $$? > $(ECO_LEF_OUT)/lef.status; \
	  if [ "$$(cat $(ECO_LEF_OUT)/lef.status)" = 0 ]; then \
	    echo "check_views: LEF outline and $$(grep -c '^ *PIN ' $(ECO_LEF_OUT)/eco.lef) pins as frozen"; \
	  else head -n 20 $(ECO_LEF_OUT)/lef.diff; echo "check_views: FAIL LEF differs from the frozen tile's"; fi
	@echo "check_views: levels $(ECO_VIEWS_LEVELS)$(if $(filter $(TOP),$(ECO_VIEWS_LEVELS)),,; the ECO writes no views of $(TOP), so its own level is not checked)"
	@$(MAKE) $(ECO_MAKE_FLAGS) check-views VIEWS_BUILD=$(ECO_LAYOUTS) VIEWS_OUT=$(ECO_CHECKS)/check_views \
	  VIEWS_LEVELS='$(ECO_VIEWS_LEVELS)'; views=$$?; \
	  if [ "$$(cat $(ECO_LEF_OUT)/lef.status)" != 0 ]; then echo "check_views: FAIL, see $(ECO_LEF_OUT)/lef.diff"; exit 1; fi; \
	  exit $$views

# Pin orders of both ECO'd layouts against the committed ones
eco-pin-order-check:
	@$(call eco_need,$(ECO_TILE_FINAL_DIR)/$(TILE).def $(ECO_TOP_FINAL_DIR)/$(TOP).def)
	$(call eco_logged,$(MAKE) $(ECO_MAKE_FLAGS) pin-order-check PIN_ORDER_DEFS='$(ECO_TILE_FINAL_DIR)/$(TILE).def $(ECO_TOP_FINAL_DIR)/$(TOP).def',$(ECO_CHECKS)/pin_order/pin_order_check.log)
