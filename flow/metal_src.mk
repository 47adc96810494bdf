# Patched sources of release 1.4

# Release 1.4's patches in eco/metal/series apply after release 1.3's, to a
# copy of release 1.3's patched sources in build/metal/src.
METAL_SRC := build/metal/src
METAL_SERIES := $(shell cat eco/metal/series 2>/dev/null)

build/metal/stamps/src.sha: $(ECO_SRC)/applied FORCE
	$(call write_stamp,$(ECO_SRC)/applied $(ECO_SOURCE_INPUTS) eco/metal/series $(METAL_SERIES))
$(METAL_SRC)/applied: build/metal/stamps/src.sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(METAL_SRC)/
	for patch in $(METAL_SERIES); do echo "metal: applying $$patch"; patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: metal-src
metal-src: $(METAL_SRC)/applied

# Synthesis of the patched RTL, with release 1.3's options
# Equivalence and sign-off compare the metal-only layouts with these netlists.
define metal_synth
build/metal/$(1)/stamps/synth.sha: $$(METAL_SRC)/applied FORCE
	@mkdir -p $$(@D) && echo 'SYNTH_DONT_USE=$$(ECO_SYNTH_DONT_USE)' > $$(@D)/synth_options.txt
	$$(call write_stamp,$$(wildcard $$(METAL_SRC)/rtl/*.sv) $$(wildcard constraints/*.sdc) tools/synth.tcl $$(@D)/synth_options.txt)
build/metal/$(1)/1_synth/$(1).v: build/metal/$(1)/stamps/synth.sha
	rm -f $$@
	SYNTH_DONT_USE='$$(ECO_SYNTH_DONT_USE)' $$(MAKE) --no-print-directory -f tools/tools.mk synth LEVEL=$(1) \
	  SYNTH_RTL=$$(METAL_SRC)/rtl SYNTH_OUT=$$(@D) TOOL_THREADS=$$(THREADS)
endef
$(eval $(call metal_synth,$(TILE)))
$(eval $(call metal_synth,$(TOP)))

.PHONY: metal-synth
metal-synth: build/metal/$(TILE)/1_synth/$(TILE).v build/metal/$(TOP)/1_synth/$(TOP).v
