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
