# Bolson-HVX IR drop at the virus power, included by the Makefile

IR_VIRUS_OUT ?= build/ir_virus
IR_VIRUS_PICTURES ?= runs/pictures
IR_VIRUS_JOBS ?= $(THREADS)
IR_VIRUS_LAYOUTS = $(TILE_OUT)/final/$(TILE).def $(TOP_OUT)/final/$(TOP).def

# Name the layouts after the last commit before the newer of them was written
IR_VIRUS_STATE ?= $(shell built=$$(stat -c %Y $(IR_VIRUS_LAYOUTS) 2>/dev/null | sort -n | tail -n 1); \
  [ -n "$$built" ] && echo "layouts of the working tree after $$(git log -1 --before=@$$built --format=%h)")
IR_VIRUS_PNGS := $(foreach level,$(TILE) $(TOP),$(foreach rail,VDD VSS,ir_$(level)_$(rail).png))

# Sign-off's power and IR items on both routed levels, then the maps and the report
# The top's sign-off gives each tile its own sign-off run's power, which it looks for in
# build/signoff. The top is run here from a configuration that names the tile run made
# just before, so that both levels stand on the same layouts. A sign-off failure still
# leaves the report and the maps, and fails the target at the end.
.PHONY: ir-virus
ir-virus:
	@for layout in $(IR_VIRUS_LAYOUTS); do test -f $$layout || { echo "ir-virus: missing $$layout" >&2; exit 1; }; done
	@mkdir -p $(IR_VIRUS_OUT) $(IR_VIRUS_PICTURES)
	@status=0; \
	echo "ir-virus: sign-off power and IR of $(TILE), log $(IR_VIRUS_OUT)/$(TILE).log"; \
	signoff run signoff/$(TILE).toml --only power,ir -v -j $(IR_VIRUS_JOBS) --out $(IR_VIRUS_OUT)/$(TILE) \
	  > $(IR_VIRUS_OUT)/$(TILE).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|SIGNOFF)|pass |fail |note: ' $(IR_VIRUS_OUT)/$(TILE).log; \
	python3 scripts/ir_virus.py top-config --tile $(IR_VIRUS_OUT)/$(TILE) --config $(IR_VIRUS_OUT)/$(TOP).toml || exit 1; \
	echo "ir-virus: sign-off power and IR of $(TOP), log $(IR_VIRUS_OUT)/$(TOP).log"; \
	signoff run $(IR_VIRUS_OUT)/$(TOP).toml --only power,ir -v -j $(IR_VIRUS_JOBS) --out $(IR_VIRUS_OUT)/$(TOP) \
	  > $(IR_VIRUS_OUT)/$(TOP).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|SIGNOFF)|pass |fail |note: ' $(IR_VIRUS_OUT)/$(TOP).log; \
	python3 scripts/ir_virus.py report --tile $(IR_VIRUS_OUT)/$(TILE) --top $(IR_VIRUS_OUT)/$(TOP) \
	  --out $(IR_VIRUS_OUT) --caption "$(IR_VIRUS_STATE)" || exit 1; \
	for png in $(IR_VIRUS_PNGS); do cp $(IR_VIRUS_OUT)/$$png $(IR_VIRUS_PICTURES)/$$png || exit 1; done; \
	echo "ir-virus: report $(IR_VIRUS_OUT)/ir_virus.rpt, maps in $(IR_VIRUS_PICTURES)"; \
	if [ $$status -ne 0 ]; then echo "ir-virus: a sign-off run failed; see its log above" >&2; fi; \
	exit $$status

# Drop per rail of both signed-off levels, and their sum at the margin load
# The folders are variables, so that the levels rebuilt by the ECO are judged from their
# own sign-off runs.
IR_TILE_SIGNOFF ?= build/signoff/$(TILE)
IR_TOP_SIGNOFF ?= build/signoff/$(TOP)
.PHONY: ir-rails
ir-rails:
	python3 scripts/ir_rails.py --tile $(IR_TILE_SIGNOFF) --top $(IR_TOP_SIGNOFF)
