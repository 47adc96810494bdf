# Functional ECO on the signed-off layouts

# Patched sources
# The frozen sources are copied into build/eco/src and the patches in eco/series
# applied there in order, so that the frozen design still builds from rtl/.
ECO_SRC := build/eco/src
ECO_SERIES := $(shell cat eco/series 2>/dev/null)
ECO_SOURCE_INPUTS = $(wildcard rtl/*.sv model/*.py tb/*.sv tests/*/*) eco/series $(ECO_SERIES)

build/eco/stamps/src.sha: FORCE
	$(call write_stamp,$(ECO_SOURCE_INPUTS))
$(ECO_SRC)/applied: build/eco/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_SERIES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# Tile
ECO_TILE := build/eco/$(TILE)
ECO_TILE_LOGS := $(ECO_TILE)/logs
ECO_TILE_STAMPS := $(ECO_TILE)/stamps
ECO_TILE_SYNTH := $(ECO_TILE)/1_synth/$(TILE).v
ECO_TILE_PATCH := $(ECO_TILE)/patch/cones.tcl
ECO_TILE_DB := $(ECO_TILE)/10_function/$(TILE).odb
ECO_TILE_FINAL := $(ECO_TILE)/final/$(TILE).odb
ECO_TILE_GDS := $(ECO_TILE)/final/$(TILE).gds
ECO_TILE_VIEWS := $(ECO_TILE)/views
ECO_TILE_VIEW_FILES := $(ECO_TILE_VIEWS)/$(TILE).lef $(ECO_TILE_VIEWS)/$(TILE).v \
  $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/$(TILE)_$(corner).lib $(ECO_TILE_VIEWS)/$(TILE)_$(corner).spef)
CELL_LEFS := $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Synthesize the patched RTL with the frozen design's script
# The full adder cell is barred: its sum output took 113 ps at SS in the first
# trial's worst new path, where the cones have none of the placement that the
# rest of the tile had.
ECO_SYNTH_DONT_USE := FAx1_ASAP7_75t_*
# The stamp holds the barred cells' names, not this file, so that an edit
# elsewhere here does not synthesize again; the netlist is removed first, since
# the synthesis make judges it by dates alone.
$(ECO_TILE_STAMPS)/synth.sha: $(ECO_SRC)/applied FORCE
	@mkdir -p $(@D) && echo 'SYNTH_DONT_USE=$(ECO_SYNTH_DONT_USE)' > $(@D)/synth_options.txt
	$(call write_stamp,$(wildcard $(ECO_SRC)/rtl/*.sv) $(wildcard constraints/*.sdc) tools/synth.tcl $(@D)/synth_options.txt)
$(ECO_TILE_SYNTH): $(ECO_TILE_STAMPS)/synth.sha
	rm -f $@
	SYNTH_DONT_USE='$(ECO_SYNTH_DONT_USE)' $(MAKE) --no-print-directory -f tools/tools.mk synth LEVEL=$(TILE) \
	  SYNTH_RTL=$(ECO_SRC)/rtl SYNTH_OUT=$(@D) TOOL_THREADS=$(THREADS)

# Take the changed registers' fan-in cones from that netlist
$(ECO_TILE_STAMPS)/patch.sha: $(ECO_TILE_SYNTH) FORCE
	$(call write_stamp,scripts/eco_cones.py eco/registers.txt $<)
$(ECO_TILE_PATCH): $(ECO_TILE_STAMPS)/patch.sha
	python3 scripts/eco_cones.py --netlist $(ECO_TILE_SYNTH) --top $(TILE) $(addprefix --lef ,$(CELL_LEFS)) \
	  --registers eco/registers.txt --out $@

# Patch the signed-off tile, route and repair
# Like the timing ECO, this stage always runs on 8 threads.
ECO_HOOK ?= $(wildcard tools/pnr_eco.tcl)
$(ECO_TILE_STAMPS)/function.sha: $(ECO_TILE_PATCH) $(TILE_FINAL) FORCE
	$(call write_stamp,flow/tile/eco_function.tcl flow/hvx_tile_eco.cfg.tcl flow/common/eco_patch.tcl flow/common/eco.tcl flow/common/north_tune.tcl $(TILE_COMMON) $(TILE_HOOK) $(ECO_HOOK) $(TILE_SDC_FILES) $(ECO_TILE_PATCH) $(TILE_FINAL))
$(ECO_TILE_DB) $(ECO_TILE_DB:.odb=.def) &: $(ECO_TILE_STAMPS)/function.sha
	mkdir -p $(@D) $(ECO_TILE_LOGS)
	FLOW_CFG=$(TILE_CFG) FLOW_IN=$(TILE_FINAL) FLOW_OUT=$(@D) FLOW_SDC=$(TILE_SDC) THREADS=$(TILE_ROUTE_THREADS) \
	  FLOW_HOOK=$(TILE_HOOK) ECO_HOOK=$(ECO_HOOK) ECO_PATCH=$(ECO_TILE_PATCH) \
	  $(PNR_CMD) -exit flow/tile/eco_function.tcl > $(ECO_TILE_LOGS)/10_function.log 2>&1 || \
	  { tail -n 20 $(ECO_TILE_LOGS)/10_function.log; exit 1; }

$(ECO_TILE_FINAL) $(ECO_TILE_FINAL:.odb=.def) &: $(ECO_TILE_DB)
	mkdir -p $(@D)
	cp $(ECO_TILE_DB) $(ECO_TILE_FINAL)
	cp $(ECO_TILE_DB:.odb=.def) $(ECO_TILE_FINAL:.odb=.def)

# GDS and the views that the top reads, by the signed-off tile's rules
$(eval $(call tile_outputs,$(ECO_TILE_FINAL),$(ECO_TILE_GDS),$(ECO_TILE_VIEWS),$(ECO_TILE_STAMPS),$(ECO_TILE_LOGS)))

# Frozen table of the tile's ECO configuration, from the cells that the stage
# removed and moved; it is committed, and sign-off's frozen check fails when a
# later ECO run changes other cells
ECO_TILE_FROZEN_REASON := The ECO adds ADD1C to the slot ALUs on the signed-off tile: the changed registers' fan-in cones are replaced and repaired, and every other cell keeps its place, as do the pins, outline and clock tree.
.PHONY: eco-tile-frozen
eco-tile-frozen: $(ECO_TILE_DB)
	python3 scripts/eco_frozen.py --cells $(ECO_TILE)/10_function/cells.txt --start $(TILE_FINAL:.odb=.def) \
	  --keep ports,pins,pin_order,outline,clock_tree,placement --reason "$(ECO_TILE_FROZEN_REASON)" \
	  --out signoff/hvx_tile_eco.frozen.toml

.PHONY: eco-tile-synth eco-tile-patch eco-tile-final eco-tile-gds eco-tile-views
eco-tile-synth: $(ECO_TILE_SYNTH)
eco-tile-patch: $(ECO_TILE_PATCH)
eco-tile-final: $(ECO_TILE_FINAL)
eco-tile-gds: $(ECO_TILE_GDS)
eco-tile-views: $(ECO_TILE_VIEW_FILES)

# Top
# The top keeps its signed-off database and reads the ECO'd tile's views; its tile windows
# are tuned again on them.
ECO_TOP := build/eco/$(TOP)
ECO_TOP_LOGS := $(ECO_TOP)/logs
ECO_TOP_STAMPS := $(ECO_TOP)/stamps
ECO_TOP_DB := $(ECO_TOP)/10_function/$(TOP).odb
ECO_TOP_FINAL := $(ECO_TOP)/final/$(TOP).odb
ECO_TOP_GDS := $(ECO_TOP)/final/$(TOP).gds
ECO_TILE_VIEW_INPUTS := $(ECO_TILE_VIEWS)/$(TILE).lef $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/$(TILE)_$(corner).lib)

$(ECO_TOP_STAMPS)/function.sha: $(TOP_FINAL) $(ECO_TILE_VIEW_INPUTS) FORCE
	$(call write_stamp,flow/top/eco_function.tcl flow/top/window_tune.tcl flow/top/clock_balance.tcl flow/common/eco.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(ECO_TILE_VIEW_INPUTS) $(TOP_FINAL))
$(ECO_TOP_DB) $(ECO_TOP_DB:.odb=.def) $(ECO_TOP_DB:.odb=.v) $(ECO_TOP_DB:.odb=.spef) &: $(ECO_TOP_STAMPS)/function.sha
	mkdir -p $(@D) $(ECO_TOP_LOGS)
	FLOW_CFG=$(TOP_CFG) FLOW_IN=$(TOP_FINAL) FLOW_OUT=$(@D) FLOW_SDC=$(TOP_SDC) TILE_VIEWS=$(ECO_TILE_VIEWS) \
	  THREADS=$(TOP_ROUTE_THREADS) $(PNR_CMD) -exit flow/top/eco_function.tcl > $(ECO_TOP_LOGS)/10_function.log 2>&1 || \
	  { tail -n 20 $(ECO_TOP_LOGS)/10_function.log; exit 1; }

$(ECO_TOP_FINAL) $(ECO_TOP_FINAL:.odb=.def) $(ECO_TOP_FINAL:.odb=.v) $(ECO_TOP_FINAL:.odb=.spef) &: $(ECO_TOP_DB)
	mkdir -p $(@D)
	for kind in odb def v spef; do cp $(ECO_TOP_DB:.odb=.$$kind) $(ECO_TOP_FINAL:.odb=.$$kind); done

$(ECO_TOP_STAMPS)/gds.sha: $(ECO_TOP_FINAL) $(ECO_TILE_GDS) FORCE
	$(call write_stamp,flow/top/gds.py $(ECO_TILE_VIEWS)/$(TILE).lef $(ECO_TILE_GDS) $(ECO_TOP_FINAL:.odb=.def))
$(ECO_TOP_GDS): $(ECO_TOP_STAMPS)/gds.sha
	mkdir -p $(ECO_TOP_LOGS)
	GDS_DEF=$(ECO_TOP_FINAL:.odb=.def) GDS_OUT=$@ GDS_TILE_LEF=$(ECO_TILE_VIEWS)/$(TILE).lef GDS_TILE=$(ECO_TILE_GDS) \
	  $(PYTHON_EXE) flow/top/gds.py > $(ECO_TOP_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO_TOP_LOGS)/gds.log; rm -f $@; exit 1; }

ECO_TOP_FROZEN_REASON := The top takes the ECO'd tile, whose outline and pins are unchanged, and keeps its signed-off layout; only the balance buffers at the tiles' clock pins may take other sizes when the windows are tuned again.
.PHONY: eco-top-frozen
eco-top-frozen: $(ECO_TOP_DB)
	python3 scripts/eco_frozen.py --cells $(ECO_TOP)/10_function/cells.txt --start $(TOP_FINAL:.odb=.def) \
	  --keep ports,pins,pin_order,outline,clock_tree,placement --reason "$(ECO_TOP_FROZEN_REASON)" \
	  --out signoff/bolson_hvx_eco.frozen.toml

.PHONY: eco-top-final eco-top-gds eco
eco-top-final: $(ECO_TOP_FINAL)
eco-top-gds: $(ECO_TOP_GDS)
eco: eco-tile-gds eco-tile-views eco-top-gds

# Hand-off of the ECO'd levels
# The same package as make handoff gives for release 1.2, from the ECO'd
# databases, in build/handoff/eco. The top's views read the ECO'd tile.
$(eval $(call release_handoff,ECO,eco,eco-handoff))

# Picture of the worst new path into Y on the ECO'd tile
.PHONY: eco-pictures
eco-pictures:
	$(layout_picture) path --def $(ECO_TILE_FINAL:.odb=.def) --lef $(PICTURE_CELL_LEFS) \
	  --report $(ECO_TILE)/10_function/reports/y_paths.rpt --first \
	  --list $(PICTURES_OUT)/$(TILE)_eco_path.txt --width 640 --out $(PICTURES_DIR)/$(TILE)_eco_path.png
