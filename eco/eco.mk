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

# ----------------------------------------------------------------------------
# Layout settings
# ----------------------------------------------------------------------------
# The change lies in M5 and below; M6 to M9 and their vias are held
export ECO_MIN_LAYER ?= M2
export ECO_MAX_LAYER ?= M5
ECO_HELD_LAYERS ?= M6 M7 M8 M9 VIA56 VIA67 VIA78 VIA89

# ----------------------------------------------------------------------------
# Edits on spare cells
# ----------------------------------------------------------------------------
ECO_START     := $(BUILD)/tsort/layout/final.odb
ECO_START_V   := $(BUILD)/tsort/layout/final.v
ECO_START_DEF := $(BUILD)/tsort/layout/final.def
ECO_EDITS     := $(ECO_BUILD)/edits/edits.tcl

$(ECO_EDITS): $(ECO_BUILD)/synth/netlist.v $(BUILD)/tsort/synth/netlist.v $(ECO_START_V) $(ECO_START_DEF) $(ECO_PATCHES)/patch.toml \
              scripts/eco_spares.py scripts/eco_signatures.py scripts/wire_changes.py scripts/check_common.py $(TILE_LEF)
	@mkdir -p $(@D)
	python3 scripts/eco_spares.py --layout $(ECO_START_V) --layout-def $(ECO_START_DEF) --new $< --base-synth $(BUILD)/tsort/synth/netlist.v --top tsort \
	  --liberty $(KIT_LIBS_TYP) --macro-lef $(TILE_LEF) $(KIT_SRAM_LEF) --patch $(ECO_PATCHES)/patch.toml \
	  --tcl $@.new --nets $(@D)/nets.txt --used $(@D)/spares_used.txt --held-layers $(ECO_HELD_LAYERS) | tee $(@D)/edits.log
	mv $@.new $@

.PHONY: eco-edits
eco-edits: $(ECO_EDITS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Stages in order, the first on the base top's routed database
ECO_STAGES := edit route final

# $(1) stage, $(2) previous stage (empty for the first)
define eco_stage
$(ECO_BUILD)/layout/$(1).sha256: $(if $(2),$(ECO_BUILD)/layout/$(2).odb,$(ECO_START) $(ECO_EDITS)) \
                                 flow/eco/$(1).tcl eco/eco.mk flow/top.mk $(flow_common) $(tsort_SDC) \
                                 $(tsort_LAYOUT_INPUTS) $(PNR_HOOKS) FORCE
	$$(call stamp,$$(PNR_VERSION) $$(call settings_of,flow/platform.mk flow/top.mk eco/eco.mk))

$(ECO_BUILD)/layout/$(1).odb: $(ECO_BUILD)/layout/$(1).sha256
	@mkdir -p $(ECO_BUILD)/reports
	LEVEL=tsort SDC=$(tsort_SDC) IN_DB=$(if $(2),$(ECO_BUILD)/layout/$(2).odb,$(ECO_START)) \
	ECO_EDITS=$(ECO_EDITS) \
	OUT_DB=$$@ OUT_DEF=$$(@:.odb=.def) REPORT_DIR=$(ECO_BUILD)/reports $(tsort_LAYOUT_ENV) \
	$(PNR) -log $$(@:.odb=.log) flow/eco/$(1).tcl

$(ECO_BUILD)/layout/$(1).def: $(ECO_BUILD)/layout/$(1).odb ;

$(ECO_BUILD)/layout/$(1).v: $(ECO_BUILD)/layout/$(1).odb scripts/write_netlist.tcl
	IN_DB=$$< OUT_NETLIST=$$@ $(PNR) -log $$(@:.v=_netlist.log) scripts/write_netlist.tcl
endef

eco_chain = $(if $(2),$(eval $(call eco_stage,$(firstword $(2)),$(1)))$(call eco_chain,$(firstword $(2)),$(wordlist 2,99,$(2))))
$(call eco_chain,,$(ECO_STAGES))

.PHONY: eco-edit eco-route eco-final eco-layout
eco-edit: $(ECO_BUILD)/layout/edit.odb
eco-route: $(ECO_BUILD)/layout/route.odb
eco-final: $(ECO_BUILD)/layout/final.odb

# GDS of the ECO's top with the base tile's
$(ECO_BUILD)/layout/final.gds: $(ECO_BUILD)/layout/final.def $(BUILD)/tsort_tile/layout/final.gds scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --technology $(KIT_LAYER_MAP) \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(TILE_LEF) \
	  --cells $(KIT_CELL_GDS) $(BUILD)/tsort_tile/layout/final.gds --allow-empty fakeregfile_128x64 --top tsort --out $@

eco-layout: $(ECO_BUILD)/layout/final.def $(ECO_BUILD)/layout/final.gds $(ECO_BUILD)/layout/final.v

# ----------------------------------------------------------------------------
# The edits' comparison on a bad input
# ----------------------------------------------------------------------------
# With bit 18 left out of the clear's gate, any write of TILE_STATUS clears
# the flag, which the comparison with the patched synthesis must refuse
ECO_BAD := $(BUILD)/checks/bad
eco_edits_bad = python3 scripts/eco_spares.py --layout $(ECO_START_V) --layout-def $(ECO_START_DEF) \
  --new $(ECO_BUILD)/synth/netlist.v --base-synth $(BUILD)/tsort/synth/netlist.v --top tsort \
  --liberty $(KIT_LIBS_TYP) --macro-lef $(TILE_LEF) $(KIT_SRAM_LEF) --patch $(ECO_BAD)/$(1).toml \
  --tcl $(ECO_BAD)/$(1).tcl --nets $(ECO_BAD)/$(1)_nets.txt --used $(ECO_BAD)/$(1)_used.txt --held-layers $(ECO_HELD_LAYERS)

.PHONY: check-eco-edits-bad check-eco-edits-clock-bad
check-eco-edits-bad: check-eco-edits-clock-bad $(ECO_BUILD)/synth/netlist.v $(ECO_START_V) $(ECO_START_DEF)
	@mkdir -p $(ECO_BAD)
	sed 's/B = "bit18" }/B = "write" }/' $(ECO_PATCHES)/patch.toml > $(ECO_BAD)/patch_any_write.toml
	@if cmp -s $(ECO_PATCHES)/patch.toml $(ECO_BAD)/patch_any_write.toml; then \
	  echo "check-eco-edits-bad: bit 18 was not taken out"; exit 2; fi
	set +e; $(call eco_edits_bad,patch_any_write) > $(ECO_BAD)/patch_any_write.log 2>&1; status=$$?; set -e; \
	grep -E '^(FIGURE eco_inputs|FAIL|PASS)' $(ECO_BAD)/patch_any_write.log | head -n 12; \
	if [ $$status -eq 1 ] && grep -q 'slot_stall.*another function' $(ECO_BAD)/patch_any_write.log; then \
	  echo "check-eco-edits-bad: exit 1 on the slot-stall flags, as expected"; \
	else echo "check-eco-edits-bad: expected exit 1 on the slot-stall flags, got $$status"; exit 1; fi

# The flop of bit 18 on the core's register clock instead of wdata_q's gate
check-eco-edits-clock-bad: $(ECO_BUILD)/synth/netlist.v $(ECO_START_V) $(ECO_START_DEF)
	@mkdir -p $(ECO_BAD)
	sed "s/CLK = \"clock('u_ahb.wdata_q\[0\]')\"/CLK = \"clock('u_regs.ack')\"/" $(ECO_PATCHES)/patch.toml \
	  > $(ECO_BAD)/patch_core_clock.toml
	@if cmp -s $(ECO_PATCHES)/patch.toml $(ECO_BAD)/patch_core_clock.toml; then \
	  echo "check-eco-edits-clock-bad: the clock was not changed"; exit 2; fi
	set +e; $(call eco_edits_bad,patch_core_clock) > $(ECO_BAD)/patch_core_clock.log 2>&1; status=$$?; set -e; \
	grep -E '^(FIGURE eco_(inputs|clocks)|FAIL|PASS)' $(ECO_BAD)/patch_core_clock.log | head -n 12; \
	if [ $$status -eq 1 ] && grep -q 'wdata_bit18_q/CLK' $(ECO_BAD)/patch_core_clock.log; then \
	  echo "check-eco-edits-clock-bad: exit 1 on the flop's clock, as expected"; \
	else echo "check-eco-edits-clock-bad: expected exit 1 on the flop's clock, got $$status"; exit 1; fi
