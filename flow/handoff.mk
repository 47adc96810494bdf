# Bolson-HVX hand-off of both levels, included by the Makefile

HANDOFF ?= build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_STAMPS = $(HANDOFF)/stamps
HANDOFF_CORNERS := SS TT FF

# Views of each level
# The tile's are the ones it hands the top; the top's are written here from its final database,
# with the tiles read through those same views.
TILE_HANDOFF_VIEWS := $(HANDED_VIEWS)/$(TILE).lef $(HANDED_VIEWS)/$(TILE).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDED_VIEWS)/$(TILE)_$(corner).lib $(HANDED_VIEWS)/$(TILE)_$(corner).spef)
TOP_HANDOFF := $(HANDOFF)/views/$(TOP)
TOP_HANDOFF_VIEWS := $(TOP_HANDOFF)/$(TOP).lef $(TOP_HANDOFF)/$(TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/$(TOP)_$(corner).lib $(TOP_HANDOFF)/$(TOP)_$(corner).spef)

# Top views, one session a corner; the slow one writes the abstract and the netlist too
top_handoff_run = mkdir -p $(TOP_HANDOFF) $(HANDOFF_LOGS) && \
  FLOW_CFG=$(TOP_CFG) FLOW_IN=$(TOP_FINAL) FLOW_OUT=$(TOP_HANDOFF) FLOW_SDC=$(TOP_SDC) TILE_VIEWS=$(TOP_VIEWS) \
  VIEW_CORNER=$(1) THREADS=$(THREADS) $(PNR_CMD) -exit flow/common/views.tcl > $(HANDOFF_LOGS)/$(TOP)_views_$(1).log 2>&1 || \
  { tail -n 20 $(HANDOFF_LOGS)/$(TOP)_views_$(1).log; exit 1; }
$(HANDOFF_STAMPS)/$(TOP)_views.sha: $(TOP_FINAL) $(TILE_VIEW_FILES) FORCE
	$(call write_stamp,flow/common/views.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TILE_VIEW_FILES) $<)
$(TOP_HANDOFF)/$(TOP)_SS.lib $(TOP_HANDOFF)/$(TOP)_SS.spef $(TOP_HANDOFF)/$(TOP).lef $(TOP_HANDOFF)/$(TOP).v &: \
  $(HANDOFF_STAMPS)/$(TOP)_views.sha
	$(call top_handoff_run,SS)
$(TOP_HANDOFF)/$(TOP)_TT.lib $(TOP_HANDOFF)/$(TOP)_TT.spef &: $(HANDOFF_STAMPS)/$(TOP)_views.sha
	$(call top_handoff_run,TT)
$(TOP_HANDOFF)/$(TOP)_FF.lib $(TOP_HANDOFF)/$(TOP)_FF.spef &: $(HANDOFF_STAMPS)/$(TOP)_views.sha
	$(call top_handoff_run,FF)

# Hand-off SDC of one level: level, routed database and output folder
# Each mode and corner is written in a session of its own, because the helper resolves the
# reference pins at every corner that a session holds. The routes are extracted once, since
# the kit has one set of RC rules for every corner. Each SDC is then read alone on the same
# layout and must time as the project's constraints.
HANDOFF_MODES := func shift
HANDOFF_SDC_THREADS ?= 2
handoff_sdc_run = mkdir -p $(3) && \
  export FLOW_CFG=flow/$(1).cfg.tcl FLOW_IN=$(2) FLOW_OUT=$(3) THREADS=$(HANDOFF_SDC_THREADS) \
    TILE_VIEWS=$(TOP_VIEWS) SDC_SPEF=$(3)/$(1).spef && \
  echo "handoff: $(1) routes of $(2:.odb=.def), log $(3)/$(1)_extract.log" && \
  { EXTRACT_DEF=$(2:.odb=.def) EXTRACT_SPEF=$(3)/$(1).spef $(OPENROAD_CMD) -no_splash -exit flow/common/extract.tcl \
    > $(3)/$(1)_extract.log 2>&1 || { tail -n 20 $(3)/$(1)_extract.log; exit 1; }; } && \
  echo "handoff: $(1) SDC of $(HANDOFF_MODES) at $(HANDOFF_CORNERS), logs $(3)/$(1)_MODE_CORNER_*.log" && \
  pids= && \
  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
    ( for action in write check; do \
        SDC_MODE=$$mode SDC_CORNER=$$corner SDC_ACTION=$$action $(PNR_CMD) -exit scripts/handoff_sdc.tcl \
          > $(3)/$(1)_$${mode}_$${corner}_$$action.log 2>&1 || exit 1; \
      done ) & pids="$$pids $$!"; \
  done; done; \
  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
    for action in write check; do log=$(3)/$(1)_$${mode}_$${corner}_$$action.log; \
      grep -h '^handoff_sdc: \(Reference\|PASS:\|FAIL:\|SS \|TT \|FF \)' $$log; \
      grep -h -m 3 '^\(Error\|\[ERROR\)' $$log; \
    done; done; done; \
  exit $$status

# Hand-off SDC of any routed level, for one rebuilt by the ECO, say:
# make handoff-sdc HANDOFF_SDC_LEVEL=hvx_tile HANDOFF_SDC_DB=DATABASE HANDOFF_SDC_OUT=FOLDER
HANDOFF_SDC_LEVEL ?= $(TILE)
HANDOFF_SDC_DB ?= $(if $(filter $(TOP),$(HANDOFF_SDC_LEVEL)),$(TOP_FINAL),$(TILE_FINAL))
HANDOFF_SDC_OUT ?= $(HANDOFF)/sdc/$(HANDOFF_SDC_LEVEL)
.PHONY: handoff-sdc
handoff-sdc:
	@test -f $(HANDOFF_SDC_DB) || { echo "handoff: missing $(HANDOFF_SDC_DB)" >&2; exit 1; }
	@$(call handoff_sdc_run,$(HANDOFF_SDC_LEVEL),$(HANDOFF_SDC_DB),$(HANDOFF_SDC_OUT))

# Package of one level: variable prefix, level, GDS, views, SDC files and routed database
# The package is copied again only when the content of its inputs changes.
define handoff_level
$(1)_PACKAGE := $$(HANDOFF)/$(2)
$(1)_PACKAGE_SDC := $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_PACKAGE)/$(2)_$$(mode)_$$(corner).sdc))
$(1)_PACKAGE_FILES := $$($(1)_PACKAGE)/$(2).gds $$(addprefix $$($(1)_PACKAGE)/,$$(notdir $(4))) $$($(1)_PACKAGE_SDC)
$$(HANDOFF_STAMPS)/$(2).sha: $(3) $(4) $(6) FORCE
	$$(call write_stamp,$(3) $(4) $(5) $(6) scripts/handoff_sdc.tcl flow/common/extract.tcl)
$$($(1)_PACKAGE_FILES) &: $$(HANDOFF_STAMPS)/$(2).sha
	mkdir -p $$($(1)_PACKAGE)
	cp $(3) $(4) $$($(1)_PACKAGE)/
	@$$(call handoff_sdc_run,$(2),$(6),$$(HANDOFF)/sdc/$(2))
	cp $$(patsubst $$($(1)_PACKAGE)/%,$$(HANDOFF)/sdc/$(2)/%,$$($(1)_PACKAGE_SDC)) $$($(1)_PACKAGE)/
	@echo "handoff: $(2) in $$($(1)_PACKAGE)"
endef
$(eval $(call handoff_level,TILE,$(TILE),$(TILE_GDS),$(TILE_HANDOFF_VIEWS),$(TILE_SDC_FILES),$(TILE_FINAL)))
$(eval $(call handoff_level,TOP,$(TOP),$(TOP_GDS),$(TOP_HANDOFF_VIEWS),$(TOP_SDC_FILES),$(TOP_FINAL)))

# Both levels, from the existing stages
.PHONY: handoff handoff-views
handoff-views: $(TOP_HANDOFF_VIEWS)
handoff: tile-final tile-gds tile-views top-final top-gds $(TILE_PACKAGE_FILES) $(TOP_PACKAGE_FILES)
	@ls -l $(TILE_PACKAGE_FILES) $(TOP_PACKAGE_FILES)

# Pin orders of each die edge, from the routed layouts
# No stage is a prerequisite: the pin orders are read from the layouts as they stand, and a
# missing layout fails.
PIN_ORDER_DEFS = $(TILE_FINAL:.odb=.def) $(TOP_FINAL:.odb=.def)
PIN_ORDER_OUT ?= doc/pins
.PHONY: pin-order pin-order-check
pin-order:
	python3 scripts/pin_order.py --out $(PIN_ORDER_OUT) $(PIN_ORDER_DEFS)
pin-order-check:
	python3 scripts/pin_order.py --check --out $(PIN_ORDER_OUT) $(PIN_ORDER_DEFS)

# Hand-off of a release built on the signed-off levels: the variable prefix of its
# layouts, its folder under the hand-off and the target's name
# It is the same package as make handoff gives for release 1.2, from that release's
# databases; the top's views read that release's tile. The hand-off SDC runs in a make of its
# own, which builds nothing, so that the top's SDC reads that tile's views too.
release_top_view_run = mkdir -p $($(2)_TOP_VIEWS) $($(2)_TOP_LOGS) && \
  FLOW_CFG=$(TOP_CFG) FLOW_IN=$($(2)_TOP_FINAL) FLOW_OUT=$($(2)_TOP_VIEWS) FLOW_SDC=$(TOP_SDC) \
  TILE_VIEWS=$($(2)_TILE_VIEWS) VIEW_CORNER=$(1) THREADS=$(THREADS) $(PNR_CMD) -exit flow/common/views.tcl \
  > $($(2)_TOP_LOGS)/views_$(1).log 2>&1 || { tail -n 20 $($(2)_TOP_LOGS)/views_$(1).log; exit 1; }
define release_handoff
$(1)_HANDOFF := $$(HANDOFF)/$(2)
$(1)_TOP_VIEWS := $$($(1)_HANDOFF)/views/$$(TOP)
$(1)_TOP_VIEW_FILES := $$($(1)_TOP_VIEWS)/$$(TOP).lef $$($(1)_TOP_VIEWS)/$$(TOP).v \
  $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_TOP_VIEWS)/$$(TOP)_$$(corner).lib $$($(1)_TOP_VIEWS)/$$(TOP)_$$(corner).spef)

$$($(1)_TOP_STAMPS)/views.sha: $$($(1)_TOP_FINAL) $$($(1)_TILE_VIEW_INPUTS) FORCE
	$$(call write_stamp,flow/common/views.tcl $$(TOP_COMMON) $$(TOP_SDC_FILES) $$($(1)_TILE_VIEW_INPUTS) $$<)
$$($(1)_TOP_VIEWS)/$$(TOP)_SS.lib $$($(1)_TOP_VIEWS)/$$(TOP)_SS.spef $$($(1)_TOP_VIEWS)/$$(TOP).lef \
  $$($(1)_TOP_VIEWS)/$$(TOP).v &: $$($(1)_TOP_STAMPS)/views.sha
	$$(call release_top_view_run,SS,$(1))
$$($(1)_TOP_VIEWS)/$$(TOP)_TT.lib $$($(1)_TOP_VIEWS)/$$(TOP)_TT.spef &: $$($(1)_TOP_STAMPS)/views.sha
	$$(call release_top_view_run,TT,$(1))
$$($(1)_TOP_VIEWS)/$$(TOP)_FF.lib $$($(1)_TOP_VIEWS)/$$(TOP)_FF.spef &: $$($(1)_TOP_STAMPS)/views.sha
	$$(call release_top_view_run,FF,$(1))

.PHONY: $(3)
$(3): $$($(1)_TILE_GDS) $$($(1)_TILE_VIEW_FILES) $$($(1)_TOP_GDS) $$($(1)_TOP_VIEW_FILES)
	mkdir -p $$($(1)_HANDOFF)/$$(TILE) $$($(1)_HANDOFF)/$$(TOP)
	cp $$($(1)_TILE_GDS) $$($(1)_TILE_VIEW_FILES) $$($(1)_HANDOFF)/$$(TILE)/
	cp $$($(1)_TOP_GDS) $$($(1)_TOP_VIEW_FILES) $$($(1)_HANDOFF)/$$(TOP)/
	$$(MAKE) --no-print-directory handoff-sdc HANDOFF_SDC_LEVEL=$$(TILE) HANDOFF_SDC_DB=$$($(1)_TILE_FINAL) \
	  HANDOFF_SDC_OUT=$$($(1)_HANDOFF)/sdc/$$(TILE)
	cp $$($(1)_HANDOFF)/sdc/$$(TILE)/$$(TILE)_*_*.sdc $$($(1)_HANDOFF)/$$(TILE)/
	$$(MAKE) --no-print-directory handoff-sdc HANDOFF_SDC_LEVEL=$$(TOP) HANDOFF_SDC_DB=$$($(1)_TOP_FINAL) \
	  HANDOFF_SDC_OUT=$$($(1)_HANDOFF)/sdc/$$(TOP) TOP_VIEWS=$$($(1)_TILE_VIEWS)
	cp $$($(1)_HANDOFF)/sdc/$$(TOP)/$$(TOP)_*_*.sdc $$($(1)_HANDOFF)/$$(TOP)/
	@ls -l $$($(1)_HANDOFF)/$$(TILE) $$($(1)_HANDOFF)/$$(TOP)
endef
