# Checks of the spare and metal-only layouts

# Each check is release 1.3's, run on another layout folder with that release's
# design files. The spare layouts hold release 1.3's function, and the metal
# layouts release 1.4's patched sources.
RELEASE_CHECKS := scan-sim xcheck flat-timing port-skew vt-share check-floorplan equiv tile-equiv check-views \
  pin-order-check whitebox

SPARE_CHECK_FLAGS := ECO_LAYOUTS=build/spare ECO_CHECKS=build/spare/checks \
  ECO_TILE_DESIGN=designs/$(TILE)_eco.json ECO_TOP_DESIGN=designs/$(TOP)_eco.json
METAL_CHECK_FLAGS := ECO_LAYOUTS=build/metal ECO_CHECKS=build/metal/checks \
  ECO_TILE_DESIGN=designs/$(TILE)_metal.json ECO_TOP_DESIGN=designs/$(TOP)_metal.json

.PHONY: $(addprefix spare-,$(RELEASE_CHECKS)) $(addprefix metal-,$(RELEASE_CHECKS)) spare-ir-rails metal-ir-rails
$(addprefix spare-,$(RELEASE_CHECKS)): spare-%:
	@$(MAKE) --no-print-directory eco-$* $(SPARE_CHECK_FLAGS)
$(addprefix metal-,$(RELEASE_CHECKS)): metal-%: $(METAL_SRC)/applied
	@$(MAKE) --no-print-directory eco-$* $(METAL_CHECK_FLAGS)

# IR per rail from each level's sign-off run
spare-ir-rails:
	@$(MAKE) --no-print-directory ir-rails IR_TILE_SIGNOFF=build/signoff/$(TILE)-spare IR_TOP_SIGNOFF=build/signoff/$(TOP)-spare
metal-ir-rails:
	@$(MAKE) --no-print-directory ir-rails IR_TILE_SIGNOFF=build/signoff/$(TILE)-metal IR_TOP_SIGNOFF=build/signoff/$(TOP)-metal

# IR maps and hot spots of the metal layouts, from their sign-off runs
METAL_IR_OUT := build/metal/ir_virus
.PHONY: metal-ir-virus
metal-ir-virus:
	@mkdir -p $(IR_VIRUS_PICTURES)
	python3 scripts/ir_virus.py report --tile build/signoff/$(TILE)-metal --top build/signoff/$(TOP)-metal \
	  --tile-config signoff/$(TILE)_metal.toml --top-config signoff/$(TOP)_metal.toml --out $(METAL_IR_OUT) \
	  --caption "release 1.4 metal-only layouts, from their sign-off runs"
	@for png in $(IR_VIRUS_PNGS); do cp $(METAL_IR_OUT)/$$png $(IR_VIRUS_PICTURES)/metal_$$png || exit 1; done
	@echo "metal-ir-virus: report $(METAL_IR_OUT)/ir_virus.rpt, maps $(IR_VIRUS_PICTURES)/metal_ir_*.png"

# The hot spot rule (specification, IR drop) on the metal layouts' sign-off runs: the step fails
# where a level has a hot spot at the virus power on either rail
METAL_HOT_SPOTS_OUT := build/metal/ir_hot_spots
.PHONY: metal-ir-hot-spots
metal-ir-hot-spots:
	python3 scripts/ir_virus.py report --tile build/signoff/$(TILE)-metal --top build/signoff/$(TOP)-metal \
	  --tile-config signoff/$(TILE)_metal.toml --top-config signoff/$(TOP)_metal.toml --out $(METAL_HOT_SPOTS_OUT) \
	  --caption "release 1.4 metal-only layouts, from their sign-off runs" --fail-on-hot-spots
