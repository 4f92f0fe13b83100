# ============================================================================
# eco.mk : ECO 2, a metal-only change on the base's routed top
# ============================================================================
# The base's RTL, bench and model stay as they are. The ECO's sources are a
# patched copy in the build folder, and its layout starts from the base
# top's routed database.

ECO           := tsort_eco2
ECO_PATCHES   := eco/eco2
ECO_BUILD     := $(BUILD)/$(ECO)
ECO_SRC       := $(ECO_BUILD)/src
ECO_COPIED    := rtl tb model
$(ECO)_CLOCKS := $(tsort_CLOCKS)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
$(ECO_SRC)/inputs.sha256: $(shell find $(ECO_COPIED) -type f | sort) $(wildcard $(ECO_PATCHES)/*.patch) FORCE
	$(call stamp,$(ECO_COPIED))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(sort $(wildcard $(ECO_PATCHES)/*.patch)); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	cp $< $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The base top's script and settings, so that the proof of the ECO's netlist
# has a reference built the same way
$(ECO_BUILD)/synth/inputs.sha256: $(ECO_SRC)/applied designs/$(ECO).json $(tsort_SDC) \
                                  $(SYNTH_INPUTS) $(tsort_VIEWS) FORCE
	$(call stamp,$(SYNTH_VERSION) $(tsort_BLACKBOX))

$(ECO_BUILD)/synth/netlist.v: $(ECO_BUILD)/synth/inputs.sha256
	python3 scripts/design_files.py designs/$(ECO).json > $(@D)/rtl.f
	$(SYNTH) tsort $(@D)/rtl.f $(tsort_SDC) $(@D) $(KIT_DIR) $(tsort_BLACKBOX) $(tsort_VIEWS)

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/netlist.v
