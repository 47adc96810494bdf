# Bolson-HVX checks

CHECK_THREADS ?= $(TOOL_THREADS)
CHECK_LAYOUTS ?= build
EQUIV_OUT ?= build/equiv
EQUIV_BUDGET ?= 3600
SCAN_SIM_OUT ?= build/scan_sim
SCAN_SIM_SEED ?= 1
FLAT_OUT ?= build/flat
FLAT_CMD ?= $(PNR_CMD)
FLAT_CLOCKS ?= propagated

checks_saved_goal := $(.DEFAULT_GOAL)

# Latest netlist of each level
# The routed netlist comes first, then the scan-stitched placed one, then synthesis's. A routed or
# placed netlist is written from its database into EQUIV_OUT/STAGE. The checks read each level's
# stages from CHECK_LAYOUTS/LEVEL.
stitched = $(and $(wildcard $(CHECK_LAYOUTS)/$(1)/4_2_scan_stitch/$(1).odb),$(wildcard $(CHECK_LAYOUTS)/$(1)/5_place/$(1).odb))
check_netlist = $(or $(wildcard $(CHECK_LAYOUTS)/$(1)/final/$(1).v),$(if $(wildcard $(CHECK_LAYOUTS)/$(1)/final/$(1).odb),$(EQUIV_OUT)/final/$(1).v),$(if $(call stitched,$(1)),$(EQUIV_OUT)/5_place/$(1).v),$(CHECK_LAYOUTS)/$(1)/1_synth/$(1).v)
TILE_CHECK_NETLIST ?= $(call check_netlist,hvx_tile)
TOP_CHECK_NETLIST ?= $(call check_netlist,bolson_hvx)

# Write a netlist from its database, every time, since the layout may have moved on
# No stage of the flow is named as a prerequisite, so a check never reruns the layout.
stage_of = $(notdir $(patsubst %/,%,$(dir $(1))))
define export_netlist
	@echo "checks: writing $(2) from $(CHECK_LAYOUTS)/$(1)/$(call stage_of,$(2))/$(1).odb"
	@mkdir -p $(dir $(2))
	@EXPORT_DB=$(CHECK_LAYOUTS)/$(1)/$(call stage_of,$(2))/$(1).odb EXPORT_NETLIST=$(2) FLOW_CFG=flow/$(1).cfg.tcl \
	  $(PNR_CMD) -exit tools/export_netlist.tcl > $(2:.v=.log) 2>&1 || { tail -n 20 $(2:.v=.log); exit 1; }
endef
exported = $(if $(filter $(EQUIV_OUT)/%,$(2)),$(call export_netlist,$(1),$(2)))

# Equivalence of each level with its RTL
# At the top the tiles are black boxes in both designs.
TILE_EQUIV_DESIGN ?= designs/hvx_tile.json
TOP_EQUIV_DESIGN ?= design.json
.PHONY: equiv tile-equiv top-equiv
equiv: tile-equiv top-equiv
tile-equiv:
	$(call exported,hvx_tile,$(TILE_CHECK_NETLIST))
	python3 tools/equiv.py --level hvx_tile --design $(TILE_EQUIV_DESIGN) --netlist $(TILE_CHECK_NETLIST) \
	  --out $(EQUIV_OUT)/hvx_tile --budget $(EQUIV_BUDGET) --threads $(CHECK_THREADS) \
	  --synth-cmd $(SYNTH_CMD) --equiv-cmd $(EQUIV_CMD)
top-equiv:
	$(call exported,bolson_hvx,$(TOP_CHECK_NETLIST))
	python3 tools/equiv.py --level bolson_hvx --design $(TOP_EQUIV_DESIGN) --netlist $(TOP_CHECK_NETLIST) \
	  --out $(EQUIV_OUT)/bolson_hvx --budget $(EQUIV_BUDGET) --threads $(CHECK_THREADS) \
	  --synth-cmd $(SYNTH_CMD) --equiv-cmd $(EQUIV_CMD)

# Scan shift through every chain of a stitched netlist, in the simulator
# The cell models are a run-time copy of the kit's, renamed to the flavours that the netlist uses.
define scan_sim
	@mkdir -p $(SCAN_SIM_OUT)/$(1)
	python3 tests/scan/scan_chains.py --dut $(1) --out $(SCAN_SIM_OUT)/$(1)/scan_chains.svh $(2)
	python3 tests/scan/cell_models.py --out $(SCAN_SIM_OUT)/$(1)/cells.v $(3)
	@printf '%s\n' $(SCAN_SIM_OUT)/$(1)/cells.v $(3) tests/scan/scan_shift_tb.sv > $(SCAN_SIM_OUT)/$(1)/files.f
	@echo "scan_sim: $(1) from $(3)"
	@$(SIM_CMD) sim -f $(SCAN_SIM_OUT)/$(1)/files.f +incdir+$(SCAN_SIM_OUT)/$(1) --top scan_shift_tb \
	  --seed $(SCAN_SIM_SEED) --threads $(CHECK_THREADS) -nospecify > $(SCAN_SIM_OUT)/$(1)/sim.log 2>&1; \
	  status=$$?; grep -E '^(scan: chain .*(checked|reads)|SCAN)' $(SCAN_SIM_OUT)/$(1)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN_SIM_OUT)/$(1)/sim.log; then \
	    grep -q '^SCAN' $(SCAN_SIM_OUT)/$(1)/sim.log || tail -n 20 $(SCAN_SIM_OUT)/$(1)/sim.log; exit 1; fi
endef

no_stitch = { echo "scan_sim: $(1) has no scan-stitched netlist yet"; exit 1; }
TILE_STITCH_REPORT ?= build/hvx_tile/4_2_scan_stitch/scan_chains.rpt
TOP_STITCH_REPORT ?= build/bolson_hvx/4_2_scan_stitch/scan_chains.rpt

.PHONY: scan-sim tile-scan-sim top-scan-sim
scan-sim: tile-scan-sim top-scan-sim
tile-scan-sim:
	@$(if $(filter %/1_synth/hvx_tile.v,$(TILE_CHECK_NETLIST)),$(call no_stitch,hvx_tile))
	$(call exported,hvx_tile,$(TILE_CHECK_NETLIST))
	$(call scan_sim,hvx_tile,--tile-report $(TILE_STITCH_REPORT),$(TILE_CHECK_NETLIST))
top-scan-sim:
	@$(if $(filter %/1_synth/hvx_tile.v,$(TILE_CHECK_NETLIST)),$(call no_stitch,hvx_tile))
	@$(if $(filter %/1_synth/bolson_hvx.v,$(TOP_CHECK_NETLIST)),$(call no_stitch,bolson_hvx))
	$(call exported,hvx_tile,$(TILE_CHECK_NETLIST))
	$(call exported,bolson_hvx,$(TOP_CHECK_NETLIST))
	$(call scan_sim,bolson_hvx,--tile-report $(TILE_STITCH_REPORT) --top-report $(TOP_STITCH_REPORT),$(TILE_CHECK_NETLIST) $(TOP_CHECK_NETLIST))

# Flat timing across the hierarchy, both modes at SS and FF
# Each level gives its routed netlist and extracted SPEF where they exist: the tile its hand-off
# views of each corner, the top its final files, whose one SPEF serves both corners because the
# kit has one set of layer RC values. Otherwise each level gives its placed netlist with the
# placement's wire estimate. FLAT_CLOCKS=tiles propagates the clocks inside the tiles alone, and
# ideal none, for a trial before the trees are built. FLAT_MIN_SLACK is the least slack, in ps.
FLAT_MIN_SLACK ?= 0
routed_tile_views = $(CHECK_LAYOUTS)/hvx_tile/views
routed_top_final = $(CHECK_LAYOUTS)/bolson_hvx/final
tile_routed = $(and $(wildcard $(routed_tile_views)/hvx_tile.v),$(wildcard $(routed_tile_views)/hvx_tile_SS.spef),$(wildcard $(routed_tile_views)/hvx_tile_FF.spef))
top_routed = $(and $(wildcard $(routed_top_final)/bolson_hvx.v),$(wildcard $(routed_top_final)/bolson_hvx.spef))
FLAT_TILE_NETLIST ?= $(if $(tile_routed),$(routed_tile_views)/hvx_tile.v,$(FLAT_OUT)/5_place/hvx_tile.v)
FLAT_TOP_NETLIST ?= $(if $(top_routed),$(routed_top_final)/bolson_hvx.v,$(FLAT_OUT)/5_place/bolson_hvx.v)
FLAT_TILE_SPEF_SS ?= $(if $(tile_routed),$(routed_tile_views)/hvx_tile_SS.spef,$(FLAT_OUT)/5_place/hvx_tile.spef)
FLAT_TILE_SPEF_FF ?= $(if $(tile_routed),$(routed_tile_views)/hvx_tile_FF.spef,$(FLAT_OUT)/5_place/hvx_tile.spef)
FLAT_TOP_SPEF_SS ?= $(if $(top_routed),$(routed_top_final)/bolson_hvx.spef,$(FLAT_OUT)/5_place/bolson_hvx.spef)
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SPEF_SS)

define export_estimate
	@echo "flat: writing $(FLAT_OUT)/5_place/$(1).v and .spef from $(CHECK_LAYOUTS)/$(1)/5_place/$(1).odb"
	@mkdir -p $(FLAT_OUT)/5_place
	@EXPORT_DB=$(CHECK_LAYOUTS)/$(1)/5_place/$(1).odb EXPORT_NETLIST=$(FLAT_OUT)/5_place/$(1).v \
	  EXPORT_SPEF=$(FLAT_OUT)/5_place/$(1).spef FLOW_CFG=flow/$(1).cfg.tcl \
	  $(PNR_CMD) -exit tools/export_netlist.tcl > $(FLAT_OUT)/5_place/$(1).log 2>&1 || \
	  { tail -n 20 $(FLAT_OUT)/5_place/$(1).log; exit 1; }
endef

define flat_mode
	@echo "flat: mode $(1), clocks $(FLAT_CLOCKS)"
	@FLAT_MODE=$(1) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_OUT=$(FLAT_OUT) FLAT_MIN_SLACK=$(FLAT_MIN_SLACK) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
	  FLAT_TILE_SPEF_SS=$(FLAT_TILE_SPEF_SS) FLAT_TILE_SPEF_FF=$(FLAT_TILE_SPEF_FF) \
	  $(FLAT_CMD) -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_OUT)/flat_$(1).log 2>&1; \
	  echo $$? > $(FLAT_OUT)/flat_$(1).status; grep '^flat:' $(FLAT_OUT)/flat_$(1).log; \
	  grep -E '^(Error|\[ERROR)' $(FLAT_OUT)/flat_$(1).log || true
endef

# Run both modes, then fail if either missed or could not run
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/flat_*.status
	$(if $(filter $(FLAT_OUT)/%,$(FLAT_TILE_NETLIST)),$(call export_estimate,hvx_tile))
	$(if $(filter $(FLAT_OUT)/%,$(FLAT_TOP_NETLIST)),$(call export_estimate,bolson_hvx))
	$(call flat_mode,func)
	$(call flat_mode,shift)
	@for mode in func shift; do \
	  if [ "$$(cat $(FLAT_OUT)/flat_$$mode.status)" != 0 ] || ! grep -q '^flat: PASS' $(FLAT_OUT)/flat_$$mode.log; then \
	    echo "flat: mode $$mode failed, see $(FLAT_OUT)/flat_$$mode.log"; exit 1; fi; done

# Clock arrival at the port registers of each level and of the flat layout, at SS and FF
# The top alone reads the tile by the timing views that it was built with. SKEW_LIMIT bounds
# each tile's mean register arrival from the top's own registers in the flat layout, in ps.
SKEW_OUT ?= build/port_skew
SKEW_LIMIT ?= 20
SKEW_TILE_VIEWS ?= $(routed_tile_views)

define skew_level
	@echo "port_skew: $(1)"
	@SKEW_LEVEL=$(1) SKEW_OUT=$(SKEW_OUT) SKEW_LIMIT=$(SKEW_LIMIT) SKEW_TILE_VIEWS=$(SKEW_TILE_VIEWS) \
	  SKEW_TOP_NETLIST=$(FLAT_TOP_NETLIST) SKEW_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  SKEW_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) SKEW_TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
	  SKEW_TILE_SPEF_SS=$(FLAT_TILE_SPEF_SS) SKEW_TILE_SPEF_FF=$(FLAT_TILE_SPEF_FF) \
	  $(FLAT_CMD) -threads $(CHECK_THREADS) -exit scripts/port_skew.tcl > $(SKEW_OUT)/port_skew_$(1).log 2>&1; \
	  echo $$? > $(SKEW_OUT)/port_skew_$(1).status; grep '^port_skew:' $(SKEW_OUT)/port_skew_$(1).log; \
	  grep -E '^(Error|\[ERROR)' $(SKEW_OUT)/port_skew_$(1).log || true
endef

# Measure every level, then fail if any missed or could not run
# Only routed layouts with their trees are measured, so no placed estimate is written here.
.PHONY: port-skew
port-skew:
	@mkdir -p $(SKEW_OUT)
	@rm -f $(SKEW_OUT)/port_skew_*.status
	$(call skew_level,hvx_tile)
	$(call skew_level,bolson_hvx)
	$(call skew_level,flat)
	@for level in hvx_tile bolson_hvx flat; do \
	  if [ "$$(cat $(SKEW_OUT)/port_skew_$$level.status)" != 0 ] || ! grep -q '^port_skew: PASS' $(SKEW_OUT)/port_skew_$$level.log; then \
	    echo "port_skew: $$level failed, see $(SKEW_OUT)/port_skew_$$level.log"; exit 1; fi; done

# Hand-off views against routed timing, one timer run for each level and corner
# Each level's Liberty views are held to its own routed netlist and extraction, and the tile's
# views to the tiles VIEWS_TILES of the flat layout, within VIEWS_TOLERANCE ps. The top reads the
# tiles through VIEWS_TILE_VIEWS, as when its own views were written. A SPEF name holds CORNER for
# the corner; sign-off's extraction is VIEWS_BUILD/signoff/LEVEL/parasitics/CORNER.spef.
VIEWS_BUILD ?= build
VIEWS_OUT ?= build/check_views
VIEWS_TOLERANCE ?= 2
VIEWS_LEVELS ?= hvx_tile bolson_hvx flat
VIEWS_CORNERS ?= SS TT FF
VIEWS_TILES ?= 0 3 7
VIEWS_TILE_VIEWS ?= $(VIEWS_BUILD)/hvx_tile/views
VIEWS_TOP_VIEWS ?= $(VIEWS_BUILD)/handoff/views/bolson_hvx
VIEWS_TILE_NETLIST ?= $(VIEWS_BUILD)/hvx_tile/views/hvx_tile.v
VIEWS_TOP_NETLIST ?= $(VIEWS_BUILD)/bolson_hvx/final/bolson_hvx.v
VIEWS_TILE_SPEF ?= $(VIEWS_BUILD)/hvx_tile/views/hvx_tile_CORNER.spef
VIEWS_TOP_SPEF ?= $(VIEWS_TOP_VIEWS)/bolson_hvx_CORNER.spef
VIEWS_FLAT_TOP_SPEF ?= $(VIEWS_BUILD)/bolson_hvx/final/bolson_hvx.spef

# Run every level and corner, then fail if any missed or could not run
.PHONY: check-views
check-views:
	@mkdir -p $(VIEWS_OUT)
	@status=0; for level in $(VIEWS_LEVELS); do for corner in $(VIEWS_CORNERS); do \
	  log=$(VIEWS_OUT)/$${level}_$$corner.log; \
	  top_spef='$(VIEWS_TOP_SPEF)'; [ $$level = flat ] && top_spef='$(VIEWS_FLAT_TOP_SPEF)'; \
	  echo "check_views: $$level at $$corner"; \
	  VIEWS_LEVEL=$$level VIEWS_CORNER=$$corner VIEWS_OUT=$(VIEWS_OUT) VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
	    VIEWS_TILES='$(VIEWS_TILES)' VIEWS_TILE_VIEWS=$(VIEWS_TILE_VIEWS) VIEWS_TOP_VIEWS=$(VIEWS_TOP_VIEWS) \
	    VIEWS_TILE_NETLIST=$(VIEWS_TILE_NETLIST) VIEWS_TOP_NETLIST=$(VIEWS_TOP_NETLIST) \
	    VIEWS_TILE_SPEF='$(VIEWS_TILE_SPEF)' VIEWS_TOP_SPEF="$$top_spef" \
	    $(FLAT_CMD) -threads $(CHECK_THREADS) -exit scripts/check_views.tcl > $$log 2>&1; run=$$?; \
	  grep -E '^check_views: (miss|note|clock pin|not timed|PASS|FAIL)' $$log; \
	  if [ $$run != 0 ] || ! grep -q '^check_views: PASS' $$log; then status=1; \
	    grep -q '^check_views: FAIL' $$log || { grep -E '^(Error|\[ERROR)' $$log; \
	      echo "check_views: FAIL $$level at $$corner could not run, see $$log"; }; fi; \
	done; done; \
	if [ $$status != 0 ]; then echo "check_views: FAIL, tables in $(VIEWS_OUT)"; exit 1; fi; \
	echo "check_views: PASS, tables in $(VIEWS_OUT)"

# Worst static IR drop of each level's grid at the virus power, from the flow's IR reports
# Each level is held to its share of the drop, as locked for sign-off; IR_TILE_LIMIT and
# IR_TOP_LIMIT give another, in percent.
IR_TILE_REPORTS ?= build/hvx_tile/ir
IR_TOP_REPORTS ?= build/bolson_hvx/ir
.PHONY: ir-report
ir-report:
	@status=0; \
	python3 scripts/ir_report.py --level hvx_tile --reports $(IR_TILE_REPORTS) $(if $(IR_TILE_LIMIT),--limit $(IR_TILE_LIMIT)) || status=1; \
	python3 scripts/ir_report.py --level bolson_hvx --reports $(IR_TOP_REPORTS) $(if $(IR_TOP_LIMIT),--limit $(IR_TOP_LIMIT)) || status=1; \
	exit $$status

# SLVT share of each level's latest layout, or of VT_SHARE_FILE
latest_layout = $(or $(wildcard $(CHECK_LAYOUTS)/$(1)/final/$(1).def),$(wildcard $(CHECK_LAYOUTS)/$(1)/5_place/$(1).def),$(CHECK_LAYOUTS)/$(1)/final/$(1).def)
.PHONY: vt-share tile-vt-share top-vt-share
vt-share: tile-vt-share top-vt-share
tile-vt-share:
	python3 scripts/vt_share.py --limit $(SLVT_LIMIT) $(or $(VT_SHARE_FILE),$(call latest_layout,hvx_tile))
top-vt-share:
	python3 scripts/vt_share.py --limit $(SLVT_LIMIT) $(or $(VT_SHARE_FILE),$(call latest_layout,bolson_hvx))

.DEFAULT_GOAL := $(checks_saved_goal)
