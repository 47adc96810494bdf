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

# Write one mode's SDC with the files that it sources from constraints/ set in line
# The sign-off helper stays a source line: the port budgets count from the layout's clock tree
# wherever the SDC is read.
flatten_sdc = awk 'function put(file, line, status) { \
    while ((status = (getline line < file)) > 0) { \
      if (line ~ /^[ \t]*source constraints\/[A-Za-z0-9_]+\.sdc[ \t]*$$/) { \
        sub(/^[ \t]*source /, "", line); sub(/[ \t]*$$/, "", line); put(line) } \
      else print line } \
    if (status < 0) { print "handoff: cannot read " file > "/dev/stderr"; exit 1 } \
    close(file) } \
  BEGIN { put(ARGV[1]) }' $(1) > $(2) || { rm -f $(2); exit 1; }

# Package of one level: variable prefix, level, GDS, views and SDC files
# The package is copied again only when the content of its inputs changes.
define handoff_level
$(1)_PACKAGE := $$(HANDOFF)/$(2)
$(1)_PACKAGE_FILES := $$($(1)_PACKAGE)/$(2).gds $$(addprefix $$($(1)_PACKAGE)/,$$(notdir $(4))) \
  $$($(1)_PACKAGE)/$(2)_func.sdc $$($(1)_PACKAGE)/$(2)_shift.sdc
$$(HANDOFF_STAMPS)/$(2).sha: $(3) $(4) FORCE
	$$(call write_stamp,$(3) $(4) $(5))
$$($(1)_PACKAGE_FILES) &: $$(HANDOFF_STAMPS)/$(2).sha
	mkdir -p $$($(1)_PACKAGE)
	cp $(3) $(4) $$($(1)_PACKAGE)/
	$$(call flatten_sdc,constraints/$(2)_func.sdc,$$($(1)_PACKAGE)/$(2)_func.sdc)
	$$(call flatten_sdc,constraints/$(2)_shift.sdc,$$($(1)_PACKAGE)/$(2)_shift.sdc)
	@echo "handoff: $(2) in $$($(1)_PACKAGE)"
endef
$(eval $(call handoff_level,TILE,$(TILE),$(TILE_GDS),$(TILE_HANDOFF_VIEWS),$(TILE_SDC_FILES)))
$(eval $(call handoff_level,TOP,$(TOP),$(TOP_GDS),$(TOP_HANDOFF_VIEWS),$(TOP_SDC_FILES)))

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
