# ============================================================================
# Makefile : synthesis, layout and sign-off of Jolieta-TSORT
# ============================================================================
# Every target rebuilds from committed files into build/. A stage reruns when
# the content of its inputs or settings changes, not when a file is touched.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.SECONDEXPANSION:

FLOW_HOME   ?= /opt/orfs/flow
BUILD       ?= build
LEVELS      := tsort_tile tsort

include tools/tools.mk
include flow/platform.mk
include flow/tile.mk
include flow/top.mk

# ============================================================================
# Levels
# ============================================================================
tsort_tile_SDC       := sdc/tsort_tile.sdc
tsort_tile_SHIFT_SDC := sdc/tsort_tile_shift.sdc
tsort_tile_CLOCKS    := clk
tsort_tile_FLOW      := tile

tsort_SDC            := sdc/tsort_func.sdc
tsort_SHIFT_SDC      := sdc/tsort_shift.sdc
# Sign-off's functional constraints: the layout's and the exceptions that the
# layout leaves out, joined into one file for the tools that take one
tsort_tile_FUNC_SIGNOFF_SDC := $(tsort_tile_SDC)
tsort_FUNC_SIGNOFF_SDC      := $(BUILD)/sdc/tsort_func_signoff.sdc
tsort_CLOCKS         := clk hclk
tsort_FLOW           := top
tsort_BLACKBOX       := tsort_tile

# Tile views for the top, one timing view a corner
TILE_VIEWS           := $(BUILD)/tsort_tile/views
TILE_VIEW_CORNERS    := slow typ fast
TILE_VIEW_STAGE      ?= final
TILE_LEF             := $(TILE_VIEWS)/tsort_tile.lef
tile_lib              = $(TILE_VIEWS)/tsort_tile_$(1).lib
tsort_VIEWS          := $(call tile_lib,slow) $(TILE_LEF)

# The top's layout reads the bin memory and the tile views beside the kit
tsort_LAYOUT_ENV     := EXTRA_LIBS_SLOW="$(KIT_SRAM_LIB) $(call tile_lib,slow)" \
                        EXTRA_LIBS_TYP="$(KIT_SRAM_LIB) $(call tile_lib,typ)" \
                        EXTRA_LIBS_FAST="$(KIT_SRAM_LIB) $(call tile_lib,fast)" \
                        EXTRA_LEFS="$(KIT_SRAM_LEF) $(TILE_LEF)" ESTIMATE_RULES=$(TOP_ESTIMATE_RULES)
tsort_LAYOUT_INPUTS  := $(foreach corner,$(TILE_VIEW_CORNERS),$(call tile_lib,$(corner))) $(TILE_LEF)

# Stages of the layout flow, in order
tsort_tile_STAGES    := $(TILE_STAGES)
tsort_STAGES         := $(TOP_STAGES)

rtl_files = $(shell python3 scripts/design_files.py designs/$(1).json)
flow_common := flow/common.tcl flow/scan.tcl flow/spares.tcl flow/platform.mk

# ============================================================================
# Content stamps
# ============================================================================
# A stamp holds the given words and the hashes of its prerequisites, and is
# rewritten only when they change, so its date moves with the content.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Values of the layout settings that a level's flow exports, as make sees them
settings_of = $(foreach name,$(shell sed -n 's/^export *\([A-Z0-9_]*\).*/\1/p' $(1)),$(name)=$($(name)))

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================
.PHONY: synth synth-tile synth-top
synth: synth-tile synth-top
synth-tile: $(BUILD)/tsort_tile/synth/netlist.v
synth-top: $(BUILD)/tsort/synth/netlist.v

# The top is synthesized on the tile's views, which must exist first: on a
# clean build it was otherwise synthesized on a bare black box
$(BUILD)/%/synth/inputs.sha256: designs/%.json $$(call rtl_files,$$*) $$($$*_SDC) \
                                $(SYNTH_INPUTS) $$($$*_VIEWS) FORCE
	$(call stamp,$(SYNTH_VERSION) $($*_BLACKBOX))

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth/inputs.sha256
	python3 scripts/design_files.py designs/$*.json > $(@D)/rtl.f
	$(SYNTH) $* $(@D)/rtl.f $($*_SDC) $(@D) $(KIT_DIR) $($*_BLACKBOX) $($*_VIEWS)

# ============================================================================
# Layout
# ============================================================================
# $(1) level, $(2) stage, $(3) previous stage (empty for the first)
define layout_stage
$(BUILD)/$(1)/layout/$(2).sha256: $(if $(3),$(BUILD)/$(1)/layout/$(3).odb,$(BUILD)/$(1)/synth/netlist.v) \
                                  flow/$($(1)_FLOW)/$(2).tcl flow/$($(1)_FLOW).mk $(flow_common) \
                                  $($(1)_SDC) $($(1)_LAYOUT_INPUTS) FORCE
	$$(call stamp,$$(PNR_VERSION) $$(call settings_of,flow/platform.mk flow/$($(1)_FLOW).mk))

$(BUILD)/$(1)/layout/$(2).odb: $(BUILD)/$(1)/layout/$(2).sha256
	@mkdir -p $(BUILD)/$(1)/reports
	LEVEL=$(1) NETLIST=$(BUILD)/$(1)/synth/netlist.v SDC=$($(1)_SDC) \
	IN_DB=$(if $(3),$(BUILD)/$(1)/layout/$(3).odb) \
	OUT_DB=$$@ OUT_DEF=$$(@:.odb=.def) REPORT_DIR=$(BUILD)/$(1)/reports $($(1)_LAYOUT_ENV) \
	$(PNR) -log $$(@:.odb=.log) flow/$($(1)_FLOW)/$(2).tcl

$(BUILD)/$(1)/layout/$(2).v: $(BUILD)/$(1)/layout/$(2).odb scripts/write_netlist.tcl
	IN_DB=$$< OUT_NETLIST=$$@ $(PNR) -log $$(@:.v=_netlist.log) scripts/write_netlist.tcl
endef

# Rules for each stage, each fed by the one before it
chain = $(if $(3),$(eval $(call layout_stage,$(1),$(firstword $(3)),$(2)))$(call chain,$(1),$(firstword $(3)),$(wordlist 2,99,$(3))))
$(foreach level,$(LEVELS),$(call chain,$(level),,$($(level)_STAGES)))

.PHONY: tile-floorplan tile-place tile-cts tile-route tile-final top-floorplan top-place
tile-floorplan: $(BUILD)/tsort_tile/layout/floorplan.odb
tile-place: $(BUILD)/tsort_tile/layout/place.odb
tile-cts: $(BUILD)/tsort_tile/layout/cts.odb
tile-route: $(BUILD)/tsort_tile/layout/route.odb
tile-final: $(BUILD)/tsort_tile/layout/final.odb $(BUILD)/tsort_tile/layout/final.gds
top-floorplan: $(BUILD)/tsort/layout/floorplan.odb
top-place: $(BUILD)/tsort/layout/place.odb

.PHONY: top-cts top-grt top-route top-final
top-cts: $(BUILD)/tsort/layout/cts.odb
top-grt: $(BUILD)/tsort/layout/grt.odb
top-route: $(BUILD)/tsort/layout/route.odb
top-final: $(BUILD)/tsort/layout/final.odb $(BUILD)/tsort/layout/final.gds

# ----------------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------------
# Views leave out the port drivers, whose delay would be counted into every
# arc, and each corner has a session of its own.
.PHONY: tile-views
tile-views: $(foreach corner,$(TILE_VIEW_CORNERS),$(call tile_lib,$(corner))) $(TILE_LEF)

$(TILE_VIEWS)/tsort_tile_views.sdc: $(tsort_tile_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TILE_VIEWS)/tsort_tile_%.lib: $(BUILD)/tsort_tile/layout/$(TILE_VIEW_STAGE).odb \
                                $(TILE_VIEWS)/tsort_tile_views.sdc flow/tile/abstract.tcl
	LEVEL=tsort_tile SDC=$(TILE_VIEWS)/tsort_tile_views.sdc CORNER=$* IN_DB=$< \
	OUT_LIB=$@ OUT_LEF=$(if $(filter slow,$*),$(TILE_LEF)) REPORT_DIR=$(BUILD)/tsort_tile/reports \
	$(PNR) -log $(@:.lib=.log) flow/tile/abstract.tcl

$(TILE_LEF): $(call tile_lib,slow)

# ECO 2 on the base top (eco/eco.mk), ahead of the views, which take its top
include eco/eco.mk

# Hand-off views of both levels
include views.mk

# Cells of each final layout by the step that added them
.PHONY: cell-kinds
cell-kinds: $(BUILD)/tsort_tile/layout/final.def $(BUILD)/tsort/layout/final.def
	python3 scripts/cell_kinds.py --def $(BUILD)/tsort_tile/layout/final.def
	python3 scripts/cell_kinds.py --def $(BUILD)/tsort/layout/final.def --macros tsort_tile fakeregfile_128x64

# The flow's wire estimates of the routed top against sign-off's extraction,
# after a whole sign-off of the top
ESTIMATE_MODELS := placement grt grt_rules extracted
ESTIMATES       := $(BUILD)/tsort/estimates
.PHONY: compare-estimates
compare-estimates: $(BUILD)/tsort/layout/final.odb
	@mkdir -p $(ESTIMATES)
	for model in $(ESTIMATE_MODELS); do \
	  LEVEL=tsort SDC=$(tsort_SDC) IN_DB=$< REPORT_DIR=$(ESTIMATES) MODEL=$$model \
	  OUT_FILE=$(ESTIMATES)/$$model.txt SPEF_SLOW=$(BUILD)/signoff/tsort/parasitics/SS.spef \
	  SPEF_FAST=$(BUILD)/signoff/tsort/parasitics/FF.spef $(tsort_LAYOUT_ENV) \
	  $(PNR) -log $(ESTIMATES)/$$model.log scripts/compare_estimates.tcl || exit 1; \
	done
	python3 scripts/compare_estimates.py --extracted $(ESTIMATES)/extracted.txt \
	  $(foreach model,$(filter-out extracted,$(ESTIMATE_MODELS)),--model $(model) $(ESTIMATES)/$(model).txt)

# Static drop of the top by layer, on the worst path and as resistive loss,
# from a whole sign-off's ir folder
IR_DIR        ?= $(BUILD)/signoff/tsort/ir
IR_LAYERS_DEF ?= $(BUILD)/tsort/layout/final.def
.PHONY: ir-layers
ir-layers:
	python3 scripts/ir_by_layer.py --ir-dir $(IR_DIR) --def $(IR_LAYERS_DEF) \
	  --lef $(KIT_TECH_LEF) $(KIT_SRAM_LEF) $(TILE_LEF) --net VDD VSS

# Design-rule markers of each level's whole sign-off by rule, layer and what
# lies beneath them, per 1000 um2 of the windows that the deck checked
.PHONY: drc-summary
drc-summary:
	python3 scripts/drc_summary.py --markers $(BUILD)/signoff/tsort_tile/drc/violations.txt \
	  --window-gds $(BUILD)/signoff/tsort_tile/drc --gds $(BUILD)/tsort_tile/layout/final.gds \
	  --top tsort_tile --def $(BUILD)/tsort_tile/layout/final.def --lef $(KIT_TECH_LEF) --label tsort_tile
	python3 scripts/drc_summary.py --markers $(BUILD)/signoff/tsort/drc/violations.txt \
	  --window-gds $(BUILD)/signoff/tsort/drc --gds $(BUILD)/tsort/layout/final.gds --top tsort \
	  --def $(BUILD)/tsort/layout/final.def --macro-def tsort_tile=$(BUILD)/tsort_tile/layout/final.def \
	  --lef $(KIT_TECH_LEF) --label tsort

# ============================================================================
# Equivalence
# ============================================================================
# The placed tile netlist, the last that CI builds, against the RTL
EQUIV_STAGE ?= place
EQUIV_NETLIST := $(BUILD)/tsort_tile/layout/$(EQUIV_STAGE).v

.PHONY: equivalence
equivalence: $(BUILD)/tsort_tile/equivalence/passed

$(BUILD)/tsort_tile/equivalence/passed: $(EQUIV_NETLIST) $(BUILD)/tsort_tile/synth/netlist.v $(EQUIV_INPUTS)
	@rm -f $@
	$(EQUIV) tsort_tile $(BUILD)/tsort_tile/synth/rtl.f $< $(BUILD)/tsort_tile/synth/hints \
	  $(@D) $(KIT_DIR) "$(tsort_tile_CLOCKS)"
	touch $@

# ============================================================================
# Checks
# ============================================================================
SIGNOFF := signoff run -j $(SIGNOFF_CORES)

# Constraints against the limits, on the placed tile and the synthesized top
TILE_EARLY_DB ?= $(BUILD)/tsort_tile/layout/place.def
TOP_EARLY_DB  ?= $(BUILD)/tsort/synth/netlist.v

.PHONY: early early-tile early-top
early: early-tile early-top
early-tile: $(TILE_EARLY_DB)
	$(SIGNOFF) signoff/tsort_tile.toml --early $< --out $(BUILD)/signoff/tsort_tile.early
early-top: $(TOP_EARLY_DB)
	$(SIGNOFF) signoff/tsort.toml --early $< --out $(BUILD)/signoff/tsort.early

$(BUILD)/tsort_tile/layout/place.def: $(BUILD)/tsort_tile/layout/place.odb
$(BUILD)/tsort/layout/place.def: $(BUILD)/tsort/layout/place.odb

# Legality, supplies and constraints of the placed tile. check-stage-fault
# shows the check failing on a broken copy of the database.
STAGE_CHECK_ENV = LEVEL=tsort_tile SDC=$(tsort_tile_SDC) REPORT_DIR=$(BUILD)/tsort_tile/reports/check_stage

.PHONY: check-stage check-stage-fault
check-stage: $(BUILD)/tsort_tile/layout/place.odb
	$(STAGE_CHECK_ENV) IN_DB=$< $(PNR) -log $(BUILD)/tsort_tile/reports/check_stage.log scripts/check_stage.tcl

check-stage-fault: $(BUILD)/tsort_tile/layout/place.odb
	IN_DB=$< OUT_DB=$(BUILD)/tsort_tile/reports/broken.odb $(PNR) -log $(BUILD)/tsort_tile/reports/broken.log \
	  tests/cases/break_stage.tcl
	! $(STAGE_CHECK_ENV) IN_DB=$(BUILD)/tsort_tile/reports/broken.odb \
	  $(PNR) -log $(BUILD)/tsort_tile/reports/check_broken.log scripts/check_stage.tcl
	! $(STAGE_CHECK_ENV) SDC=tests/cases/bad_tile_constraints.sdc IN_DB=$< \
	  $(PNR) -log $(BUILD)/tsort_tile/reports/check_bad_sdc.log scripts/check_stage.tcl

# ----------------------------------------------------------------------------
# Tile GDS and picture
# ----------------------------------------------------------------------------
# The routed DEF with the kit's cell layouts, kept as instances
KIT_LAYER_MAP  := $(KIT_DIR)/KLayout/asap7.lyt
KIT_CELL_GDS   := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_PICTURE   := doc/images/tsort_tile.png

# The final stage writes its DEF beside the database
$(BUILD)/tsort_tile/layout/final.def: $(BUILD)/tsort_tile/layout/final.odb ;

$(BUILD)/tsort_tile/layout/final.gds: $(BUILD)/tsort_tile/layout/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --technology $(KIT_LAYER_MAP) \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) --cells $(KIT_CELL_GDS) --top tsort_tile --out $@

# The picture leaves the supply grid out and goes into the documents
.PHONY: tile-picture
tile-picture: $(BUILD)/tsort_tile/layout/final.def scripts/layout_picture.tcl
	@mkdir -p $(dir $(TILE_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_WIDTH=480 PICTURE_PNG=$(TILE_PICTURE) \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Top GDS and picture
# ----------------------------------------------------------------------------
# The tiles come in with their own GDS. The kit has no layout of the bin
# memory, so its LEF stands in for it.
TOP_PICTURE    := doc/images/tsort.png
TILE_GDS       := $(BUILD)/tsort_tile/layout/final.gds

$(BUILD)/tsort/layout/final.def: $(BUILD)/tsort/layout/final.odb ;

$(BUILD)/tsort/layout/final.gds: $(BUILD)/tsort/layout/final.def $(TILE_GDS) scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --technology $(KIT_LAYER_MAP) \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(TILE_LEF) \
	  --cells $(KIT_CELL_GDS) $(TILE_GDS) --allow-empty fakeregfile_128x64 --top tsort --out $@

# The picture shows the top that the hand-off views take
.PHONY: top-picture
top-picture: $(BUILD)/$(VIEW_TOP_SOURCE)/layout/final.def scripts/layout_picture.tcl
	@mkdir -p $(dir $(TOP_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_WIDTH=960 PICTURE_PNG=$(TOP_PICTURE) PICTURE_STYLE=floorplan \
	EXTRA_LEFS="$(KIT_SRAM_LEF) $(TILE_LEF)" openroad -gui -no_init -no_splash -exit scripts/layout_picture.tcl

# Floorplan and scan targets of the placed tile
FLOORPLAN_CHECK := scripts/check_floorplan.py

.PHONY: check-floorplan
check-floorplan: $(BUILD)/tsort_tile/layout/place.def $(BUILD)/tsort_tile/synth/netlist.v $(TILE_LEF)
	python3 $(FLOORPLAN_CHECK) --level tsort_tile --def $< --settings flow/platform.mk flow/tile.mk \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) --netlist $(BUILD)/tsort_tile/synth/netlist.v --abstract $(TILE_LEF)

# The same check on the placed tile with its rows widened to release 1.2's
# core width of 110.70 um (2,050 sites), 48.8 % at the start
.PHONY: check-floorplan-bad
check-floorplan-bad: $(BUILD)/tsort_tile/layout/place.def $(BUILD)/tsort_tile/synth/netlist.v $(TILE_LEF)
	sed -E 's/^(ROW .* DO )[0-9]+( BY 1 STEP 54 0)/\12050\2/' $< > $(BUILD)/tsort_tile/place_wide_core.def
	grep -q 'DO 2050 BY 1' $(BUILD)/tsort_tile/place_wide_core.def
	! python3 $(FLOORPLAN_CHECK) --level tsort_tile --def $(BUILD)/tsort_tile/place_wide_core.def \
	  --settings flow/platform.mk flow/tile.mk --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) \
	  --netlist $(BUILD)/tsort_tile/synth/netlist.v --abstract $(TILE_LEF)

# The top's sizes, memory places, pins and chains on the placed top
TOP_FLOORPLAN_INPUTS := $(BUILD)/tsort/layout/place.def $(BUILD)/tsort_tile/layout/place.def $(TILE_LEF)
top_floorplan_check = python3 $(FLOORPLAN_CHECK) --level tsort --def $(1) --settings flow/platform.mk flow/top.mk \
  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) --abstract $(TILE_LEF) --tile-def $(BUILD)/tsort_tile/layout/place.def

.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_FLOORPLAN_INPUTS)
	$(call top_floorplan_check,$<)

# ECO 2's top, whose placement and pins are the base's
.PHONY: check-floorplan-top-eco
check-floorplan-top-eco: $(ECO_BUILD)/layout/final.def $(TOP_FLOORPLAN_INPUTS)
	$(call top_floorplan_check,$<)

# The same check with memory 4 moved 48 nm east, its pin edge 3 nm past an
# M3 track as in the build that left violations at its pins
.PHONY: check-floorplan-top-bad
check-floorplan-top-bad: $(TOP_FLOORPLAN_INPUTS)
	python3 scripts/move_component.py --def $< --name 'g_group\[4\].u_lane.u_sram.u_macro' --dx 0.048 \
	  > $(BUILD)/tsort/place_memory_moved.def
	! $(call top_floorplan_check,$(BUILD)/tsort/place_memory_moved.def)

# Testbench, design rules and mutants on the RTL
.PHONY: bench bench-tile bench-top bench-eco
bench: bench-top bench-tile bench-eco
bench-top:
	$(SIGNOFF) signoff/tsort.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/tsort.bench
bench-tile:
	$(SIGNOFF) signoff/tsort_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/tsort_tile.bench
# ECO 2's design and bench checks on the patched copy
bench-eco: $(ECO_SRC)/applied
	$(SIGNOFF) signoff/$(ECO).toml --only lock,design,bench,coverage --out $(BUILD)/signoff/$(ECO).bench

# The tile's stand-alone bench, which sign-off runs in its coverage and
# mutation checks only, run by the simulator on the RTL
TILE_BENCH     := tb/tsort_tile_tb.sv
TILE_BENCH_TOP := tsort_tile_tb
# Sign-off models the kit's clock gate itself; the simulator takes the bench's
TILE_BENCH_CELLS := tb/models/ICGx1_ASAP7_75t_R.sv
tile_bench      = SIM="$(SIM)" python3 scripts/extra_bench.py signoff/tsort_tile.toml $(TILE_BENCH_TOP) \
                    --models $(TILE_BENCH_CELLS) --rtl $(1) --work $(2)
.PHONY: bench-tile-alone
bench-tile-alone: $(TILE_BENCH)
	$(call tile_bench,rtl,$(BUILD)/tile_bench)

# The surviving refill mutant proved equal, and the same proof failing on a
# window load that never fires
.PHONY: formal-refill formal-refill-bad
formal-refill:
	bash tests/formal/refill_window.sh zero-step $(BUILD)/formal/refill_window
formal-refill-bad:
	status=0; bash tests/formal/refill_window.sh never $(BUILD)/formal/refill_window_bad || status=$$?; \
	test $$status -eq 1

$(tsort_FUNC_SIGNOFF_SDC): sdc/tsort_func.sdc sdc/tsort_func_gates.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# The rise of the synchronized core reset never reaches enq_ready or
# deq_valid (the reason of the false path in the functional SDC), and the
# proof failing on copies whose ready register or output stage lacks its reset
.PHONY: formal-port-gate formal-port-gate-bad
formal-port-gate:
	bash tests/formal/port_gate.sh design $(BUILD)/formal/port_gate
formal-port-gate-bad:
	for variant in no-ready-reset no-stage-reset; do \
	  status=0; bash tests/formal/port_gate.sh $$variant $(BUILD)/formal/port_gate_$$variant || status=$$?; \
	  test $$status -eq 1 || exit 1; done

# Own checks of the targets that sign-off does not judge
include signoff/checks.mk
include doc/power.mk
include doc/integration.mk

# ============================================================================
# Continuous integration and sign-off
# ============================================================================
# The bench and the flow run side by side, each step in order within its group
CI_BENCH_STEPS ?= bench-top bench-eco formal-refill formal-refill-bad formal-port-gate formal-port-gate-bad check-power-goals-bad check-tile-power-bad check-entry-gating-bad \
                  check-power-sources-bad check-spares-bad \
                  bench-tile-alone bench-tile-alone-bad
CI_FLOW_STEPS  ?= bench-tile synth-tile tile-place check-stage check-stage-fault tile-views equivalence check-floorplan check-floorplan-bad synth-top early

.PHONY: ci
ci:
	bash scripts/ci_run.sh "$(CI_BENCH_STEPS)" "$(CI_FLOW_STEPS)"

# Every level from a clean build, then the whole sign-off of each; outside CI
# The own checks then read the final netlists and sign-off's parasitics
FINAL_CHECKS := GATING_STAGE=final VT_STAGE=final RESET_X_STAGE=final SCAN_STAGE=final POWER_STAGE=final \
                POWER_SPEF_TOP=$(BUILD)/signoff/tsort/parasitics/TT.spef \
                POWER_SPEF_TILE=$(BUILD)/signoff/tsort_tile/parasitics/TT.spef
.PHONY: signoff signoff-tile signoff-top signoff-eco
# SIGNOFF_FLAGS=--record writes every level's figures to runs/signoff.csv.
# The release bars take a run of their own, which compares its figures with
# that record, in its own folder so that the recorded run's reports stay.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   ?= $(BUILD)/signoff
signoff: signoff-tile signoff-top signoff-eco
	$(MAKE) -k own-checks check-floorplan-top-bad check-eco-edits-bad $(FINAL_CHECKS)
signoff-tile: $(BUILD)/tsort_tile/layout/final.def $(BUILD)/tsort_tile/layout/final.gds
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/tsort_tile.toml --out $(SIGNOFF_OUT)/tsort_tile
signoff-top: signoff-tile $(BUILD)/tsort/layout/final.def $(BUILD)/tsort/layout/final.gds
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/tsort.toml --out $(SIGNOFF_OUT)/tsort
signoff-eco: signoff-top $(ECO_BUILD)/synth/netlist.v $(ECO_BUILD)/layout/final.def $(ECO_BUILD)/layout/final.gds \
             $(ECO_BUILD)/layout/final.v
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/$(ECO).toml --out $(SIGNOFF_OUT)/$(ECO)

.PHONY: signoff-release handoff
signoff-release:
	$(MAKE) signoff-tile signoff-top signoff-eco SIGNOFF_FLAGS=--release SIGNOFF_OUT=$(BUILD)/signoff-release

# The hand-off views and their checks, the power report, the integration
# tables and the pictures, after make signoff; RUN and COMMIT name the build
handoff: views
	$(MAKE) -k check-views power-report integration-tables top-picture tile-picture


.PHONY: versions clean
versions:
	@echo "$(TOOL_VERSIONS)"

clean:
	rm -rf $(BUILD)/tsort_tile $(BUILD)/tsort $(BUILD)/signoff
