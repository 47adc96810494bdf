# Bolson-HVX tools

# Synthesis
SYNTH_CMD ?= gatesyn
# Place and route, which takes OpenROAD's command line and Tcl
PNR_CMD ?= laypnr
# Simulator
SIM_CMD ?= poppy
# Equivalence checker
EQUIV_CMD ?= eqcheck
# Threads for each tool run
TOOL_THREADS ?= 4
# Level to build, hvx_tile or bolson_hvx
LEVEL ?= hvx_tile
# RTL folder that synthesis reads
SYNTH_RTL ?= rtl
# Result folder of synthesis
SYNTH_OUT ?= build/$(LEVEL)/1_synth
# Largest SLVT share of a level's cells, in percent
SLVT_LIMIT ?= 32

# Leave the including Makefile's default goal alone
tools_saved_goal := $(.DEFAULT_GOAL)

.PHONY: synth
synth: $(SYNTH_OUT)/$(LEVEL).v

# Synthesize one level at SS with its functional constraints
$(SYNTH_OUT)/$(LEVEL).v: $(wildcard $(SYNTH_RTL)/*.sv) $(wildcard constraints/*.sdc) tools/synth.tcl
	rm -f $@
	mkdir -p $(SYNTH_OUT)
	bash -o pipefail -c '$(SYNTH_CMD) tools/synth.tcl $(LEVEL) $(SYNTH_OUT) $(SYNTH_RTL) $(TOOL_THREADS) $(SLVT_LIMIT) 2>&1 | tee $(SYNTH_OUT)/synth.log' || { rm -f $@; exit 1; }

.DEFAULT_GOAL := $(tools_saved_goal)

# Four-state reset check of each level, in the simulator
# The file list is the level's RTL from its design file, with a model of the
# kit's clock gate cell, which the RTL instantiates.
XCHECK_OUT ?= build/xcheck
.PHONY: xcheck tile-xcheck top-xcheck
xcheck: tile-xcheck top-xcheck
tile-xcheck:
	@$(MAKE) --no-print-directory xcheck-level XCHECK_TOP=hvx_tile XCHECK_DESIGN=designs/hvx_tile.json
top-xcheck:
	@$(MAKE) --no-print-directory xcheck-level XCHECK_TOP=bolson_hvx XCHECK_DESIGN=design.json

.PHONY: xcheck-level
xcheck-level:
	@mkdir -p $(XCHECK_OUT)
	@python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + ["tests/models/ICGx1_ASAP7_75t_L.sv"]))' $(XCHECK_DESIGN) > $(XCHECK_OUT)/$(XCHECK_TOP).f
	@echo "xcheck: $(XCHECK_TOP) in four states"
	@$(SIM_CMD) sim --threads $(TOOL_THREADS) -f $(XCHECK_OUT)/$(XCHECK_TOP).f tests/xcheck/$(XCHECK_TOP)_xcheck_tb.sv --top $(XCHECK_TOP)_xcheck_tb > $(XCHECK_OUT)/$(XCHECK_TOP).log 2>&1 || { tail -n 20 $(XCHECK_OUT)/$(XCHECK_TOP).log; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_OUT)/$(XCHECK_TOP).log || { tail -n 20 $(XCHECK_OUT)/$(XCHECK_TOP).log; exit 1; }
	@tail -n 2 $(XCHECK_OUT)/$(XCHECK_TOP).log

# Clock gate checks inside the DUT, in the simulator
# The benches hold these behind HVX_WHITE_BOX, since sign-off runs them on flattened netlists.
WHITEBOX_OUT ?= build/whitebox
WHITEBOX_RUNS ?= +test=merge:hvx_tile +test=reset:hvx_tile +test=traffic+seed=1:bolson_hvx +test=hold_edge:bolson_hvx
WHITEBOX_TILE_DESIGN ?= designs/hvx_tile.json
WHITEBOX_TOP_DESIGN ?= design.json
.PHONY: whitebox
whitebox:
	@mkdir -p $(WHITEBOX_OUT)
	@for run in $(WHITEBOX_RUNS); do \
	  level=$${run##*:}; args=$$(echo $${run%:*} | sed 's/+seed/ +seed/'); \
	  design=$$( [ $$level = hvx_tile ] && echo $(WHITEBOX_TILE_DESIGN) || echo $(WHITEBOX_TOP_DESIGN) ); \
	  python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"] + ["tests/models/ICGx1_ASAP7_75t_L.sv"] + d["bench"]["files"]))' $$design > $(WHITEBOX_OUT)/$$level.f; \
	  log=$(WHITEBOX_OUT)/$$level$$(echo $$args | tr -c 'a-z0-9_\n' '_').log; \
	  echo "whitebox: $$level $$args"; \
	  $(SIM_CMD) sim --threads $(TOOL_THREADS) -f $(WHITEBOX_OUT)/$$level.f +define+HVX_WHITE_BOX --top $${level}_tb $$args > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then tail -n 20 $$log; exit 1; fi; \
	done
	@echo "whitebox: PASS"
