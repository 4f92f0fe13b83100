# ============================================================================
# checks.mk : own checks of the targets that sign-off does not judge
# ============================================================================
# Every check prints its figures as FIGURE lines and keeps its log and work
# files under build/checks. make -k own-checks runs them all, so that one
# failure does not hide the others.

CHECKS          := $(BUILD)/checks
CHECK_LEVELS    := tsort_tile tsort $(ECO)
CELL_MODELS     := $(KIT_DIR)/verilog/stdcell
MEMORY_MODELS   := tb/models/tsort_sram_fault_pkg.sv tb/models/fakeregfile_128x64.sv
MACROS          := tsort_tile fakeregfile_128x64

# A level's stage: the ECO's layout has its final stage alone, on which every
# layout stage's check runs
level_stage     = $(if $(filter $(ECO),$(1)),$(if $(filter synth,$(2)),synth,final),$(2))

# Netlist of a level at a stage: synth, or a layout stage with its .v rule
level_netlist   = $(if $(filter synth,$(2)),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/layout/$(call level_stage,$(1),$(2)).v)

# A level's blocks, each with the netlist of the same stage. The ECO's level
# is the top module with its own netlist, and the base tile.
level_blocks    = $(if $(filter tsort $(ECO),$(1)),$(call level_netlist,tsort_tile,$(2)))
level_top       = $(if $(filter $(ECO),$(1)),tsort,$(1))

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
GATED_MIN_PCT      := 90
SLVT_MAX_PCT       := 25
CHAIN_MAX_FLOPS    := 1024
# SPARE_REACH_UM, the farthest a logic cell may lie from a spare group, is
# set in flow/platform.mk, where the placement stage reads it too
IDLE_MAX_PCT       := 15
PARTIAL_MAX_PCT    := 40
# Standard cells in mW: no workload above release 1.2 (run release-1.2)
POWER_GOAL_IDLE_MW    := 3.859
POWER_GOAL_PARTIAL_MW := 21.027
POWER_GOAL_FULL_MW    := 72.637

# ============================================================================
# Checks
# ============================================================================
.PHONY: own-checks check-gating check-vt check-reset-x check-scan check-power check-tile-power check-flat-timing
own-checks: check-gating check-vt check-reset-x check-scan check-power check-power-goals check-tile-power \
            check-flat-timing check-entry-gating check-floorplan check-floorplan-top check-power-sources \
            check-spares check-power-eco check-flat-timing-eco check-floorplan-top-eco

# ----------------------------------------------------------------------------
# Clock gating and threshold voltage
# ----------------------------------------------------------------------------
GATING_STAGE ?= synth
VT_STAGE     ?= synth

GATING_TARGETS := $(addprefix check-gating-,$(CHECK_LEVELS))
VT_TARGETS     := $(addprefix check-vt-,$(CHECK_LEVELS))
.PHONY: $(GATING_TARGETS) $(VT_TARGETS)
check-gating: $(GATING_TARGETS)
check-vt: $(VT_TARGETS)

$(GATING_TARGETS): check-gating-%: $$(call level_netlist,$$*,$$(GATING_STAGE))
	@mkdir -p $(CHECKS)
	python3 scripts/check_gating.py --netlist $< --top $(call level_top,$*) --liberty $(KIT_LIBS_TYP) --macro $(MACROS) \
	  --level $* --min-pct $(GATED_MIN_PCT) | tee $(CHECKS)/gating_$*.log

# A layout stage is counted from its DEF, which also lists the physical cells
vt_input = $(if $(filter synth,$(VT_STAGE)),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/layout/$(call level_stage,$(1),$(VT_STAGE)).def)

$(VT_TARGETS): check-vt-%: $$(call vt_input,$$*)
	@mkdir -p $(CHECKS)
	python3 scripts/check_vt.py $(if $(filter synth,$(VT_STAGE)),--netlist $< --top $(call level_top,$*),--def $<) \
	  --liberty $(KIT_LIBS_TYP) --lef $(KIT_CELL_LEFS) --macro $(MACROS) \
	  --level $* --max-pct $(SLVT_MAX_PCT) | tee $(CHECKS)/vt_$*.log

# ----------------------------------------------------------------------------
# Entry clock gating
# ----------------------------------------------------------------------------
# The RTL bench runs with a checker bound to every tile entry. Sign-off refuses
# a bound checker in its bench, and its mutants build the tile flat, so the
# check runs the bench itself.
ENTRY_GATING_CHECK := tests/gating/tile_gating_check.sv
ENTRY_GATING_CELLS := $(addprefix tb/models/,AO22x1_ASAP7_75t_R.sv ICGx1_ASAP7_75t_R.sv INVx1_ASAP7_75t_R.sv)
ENTRY_GATING_RUNS  := workload:+test=workload partial:+test=partial random1:+test=random:+seed=1
# The netlist options pin the simulator's threads, and the RTL has no timing
# checks for them to leave out
ENTRY_GATING_SIM   := $(SIM) $(SIM_NETLIST)

# $(1) RTL folder, $(2) work folder, $(3) runs as NAME:PLUSARG:PLUSARG..
entry_gating = ( set +e; mkdir -p $(2); \
  { python3 scripts/design_files.py designs/tsort.json --bench | sed 's|^rtl/|$(1)/|' && \
    printf '%s\n' $(MEMORY_MODELS) $(ENTRY_GATING_CELLS) $(ENTRY_GATING_CHECK); } > $(2)/files.f || \
    { echo "CHECK ERROR: no file list for the bench"; exit 2; }; \
  failed=0; \
  for run in $(3); do \
    name=$${run%%:*}; log=$(2)/$$name.log; \
    $(ENTRY_GATING_SIM) -f $(2)/files.f --top tsort_tb $$(tr : ' ' <<< $${run\#*:}) > $$log 2>&1; status=$$?; \
    sed -n "s/^FIGURE entry_gating_/FIGURE entry_gating_$${name}_/p" $$log; \
    grep -m 3 "ENTRY-GATING violation" $$log | cut -c1-240; \
    if grep -q '^ENTRY-GATING FAIL' $$log; then \
      echo "$$name: $$(grep -m 1 '^ENTRY-GATING FAIL' $$log | cut -d' ' -f3-)"; failed=$$((failed + 1)); \
    elif ! grep -q '^ENTRY-GATING PASS' $$log || ! grep -q '^BENCH PASS' $$log || [ $$status -ne 0 ]; then \
      tail -n 5 $$log; echo "CHECK ERROR: run $$name did not finish with a passing bench (exit $$status); see $$log"; exit 2; \
    fi; \
  done; \
  if [ $$failed -ne 0 ]; then echo "FAIL: $$failed of $(words $(3)) runs broke the entry gating rule"; exit 1; fi; \
  echo "PASS: no empty tile entry took a gated clock edge in $(words $(3)) runs" )

.PHONY: check-entry-gating
check-entry-gating: $(ENTRY_GATING_CHECK)
	@mkdir -p $(CHECKS)
	@$(call entry_gating,rtl,$(CHECKS)/entry_gating,$(ENTRY_GATING_RUNS)) | tee $(CHECKS)/entry_gating.log

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
RESET_X_STAGE ?= synth

RESET_X_TARGETS := $(addprefix check-reset-x-,$(CHECK_LEVELS))
.PHONY: $(RESET_X_TARGETS)
check-reset-x: $(RESET_X_TARGETS)

$(RESET_X_TARGETS): check-reset-x-%: $$(call level_netlist,$$*,$$(RESET_X_STAGE)) \
                                     $$(call level_blocks,$$*,$$(RESET_X_STAGE)) tests/reset_x/$$(call level_top,$$*)_reset_tb.sv
	@mkdir -p $(CHECKS)
	python3 scripts/check_reset_x.py --sim "$(SIM) $(SIM_NETLIST)" --level $* \
	  --netlist $(filter %.v,$^) --models $(MEMORY_MODELS) \
	  --harness tests/reset_x/$(call level_top,$*)_reset_tb.sv --harness-top $(call level_top,$*)_reset_tb \
	  --cell-models $(CELL_MODELS) --work $(CHECKS)/reset_x_$* | tee $(CHECKS)/reset_x_$*.log

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Chains are stitched after global placement
SCAN_STAGE ?= place

SCAN_TARGETS := $(addprefix check-scan-,$(CHECK_LEVELS))
.PHONY: $(SCAN_TARGETS)
check-scan: $(SCAN_TARGETS)

$(SCAN_TARGETS): check-scan-%: $$(call level_netlist,$$*,$$(SCAN_STAGE)) $$(call level_blocks,$$*,$$(SCAN_STAGE))
	@mkdir -p $(CHECKS)
	python3 scripts/check_scan.py --sim "$(SIM) $(SIM_NETLIST)" --level $* --netlist $< --top $(call level_top,$*) \
	  $(if $(word 2,$^),--block tsort_tile=$(word 2,$^)) \
	  --macro $(addprefix fakeregfile_128x64=,$(MEMORY_MODELS)) --liberty $(KIT_LIBS_TYP) \
	  --cell-models $(CELL_MODELS) --clock $($*_CLOCKS) --hold scan_en=1 test_mode=1 \
	  --max-length $(CHAIN_MAX_FLOPS) --work $(CHECKS)/scan_$* | tee $(CHECKS)/scan_$*.log

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Until the final netlists exist the synthesized ones stand in, with no
# wires, so the figures are estimates. POWER_SPEF_TOP and POWER_SPEF_TILE
# add the extracted parasitics of the matching final netlists.
POWER_STAGE     ?= synth
POWER_SPEF_TOP  ?=
POWER_SPEF_TILE ?=
POWER_LEVEL     ?= tsort
POWER_NAME      ?= power
POWER_BENCH_DIR ?=
POWER_BENCH      = $(addprefix $(POWER_BENCH_DIR),rtl/tsort_pkg.sv model/tsort_model_pkg.sv tb/tsort_tb.sv)

power_options = --sim "$(SIM) $(SIM_NETLIST)" --activity "$(SIM_ACTIVITY)" --pnr "$(PNR)" \
  --top tsort --models $(MEMORY_MODELS) --bench $(POWER_BENCH) --bench-top tsort_tb \
  --window tests/power/power_window.sv --dut tsort_tb/dut --cell-models $(CELL_MODELS) \
  --liberty $(KIT_LIBS_TYP) $(KIT_SRAM_LIB) --sdc $(tsort_SDC) \
  --full +test=workload --idle +test=idle --partial +test=partial \
  --idle-max-pct $(IDLE_MAX_PCT) --partial-max-pct $(PARTIAL_MAX_PCT) \
  --memory fakeregfile_128x64 --memory-enables ren_in wen_in

check-power: $(call level_netlist,$(POWER_LEVEL),$(POWER_STAGE)) $(call level_netlist,tsort_tile,$(POWER_STAGE))
	@mkdir -p $(CHECKS)
	python3 scripts/check_power.py $(power_options) --netlist $< --block $(word 2,$^) \
	  $(if $(POWER_SPEF_TOP),--spef-top $(POWER_SPEF_TOP) --spef-block $(POWER_SPEF_TILE) --block-master tsort_tile) \
	  --work $(CHECKS)/$(POWER_NAME) | tee $(CHECKS)/$(POWER_NAME).log

# Each workload's standard cells against the goals
.PHONY: check-power-goals
check-power-goals: check-power
	python3 scripts/check_power_goals.py --log $(CHECKS)/$(POWER_NAME).log \
	  --goal idle=$(POWER_GOAL_IDLE_MW) --goal partial=$(POWER_GOAL_PARTIAL_MW) --goal full=$(POWER_GOAL_FULL_MW) \
	  | tee $(CHECKS)/$(POWER_NAME)_goals.log

# The top's IR counts each tile at the power that its configuration gives the
# tile macro, which must cover the busiest copy of the full-load workload
check-tile-power: check-power
	python3 scripts/check_tile_power.py --log $(CHECKS)/$(POWER_NAME).log --config signoff/$(POWER_LEVEL).toml \
	  --macro tsort_tile | tee $(CHECKS)/tile_$(POWER_NAME).log

# The top's IR check feeds the grid at the points of the top's bump list,
# which follows the die: the configuration must hold them all
POWER_SOURCES := python3 scripts/power_sources.py --config signoff/top.toml
.PHONY: power-sources check-power-sources check-power-sources-bad
power-sources: $(BUILD)/tsort/layout/power.odb
	$(POWER_SOURCES) --bumps $(BUILD)/tsort/reports/bumps.txt
check-power-sources: $(BUILD)/tsort/layout/power.odb
	$(POWER_SOURCES) --bumps $(BUILD)/tsort/reports/bumps.txt --check

# Release 1.2's bump list, on its wider die
check-power-sources-bad:
	$(call expect_exit,power_sources,1,$(POWER_SOURCES) --bumps tests/cases/power_sources/release_1_2_bumps.txt --check)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# SPARES_USED names the spares that a change has connected
SPARES_STAGE ?= final
SPARES_USED  ?=

tsort_tile_SPARE_REGION := --open-region core --pitch $(TILE_SPARE_PITCH) --min-cells $(TILE_SPARE_MIN_CELLS)
tsort_SPARE_REGION      := --open-region top --pitch $(TOP_SPARE_PITCH) --min-cells $(TOP_SPARE_MIN_CELLS)
$(ECO)_SPARE_REGION     := $(tsort_SPARE_REGION)

# $(1) level, $(2) DEF
spares_check = python3 scripts/check_spares.py --def $(2) --lef $(KIT_CELL_LEFS) --macro $(MACROS) \
  --cells $(SPARE_CELLS) --tie-cell $(SPARE_TIE_CELL) --reach $(SPARE_REACH_UM) $($(1)_SPARE_REGION)

SPARES_TARGETS := $(addprefix check-spares-,$(CHECK_LEVELS))
.PHONY: check-spares $(SPARES_TARGETS)
check-spares: $(SPARES_TARGETS)

# Every stage writes its DEF beside its database
# The ECO's level takes the base top's group list and its own used spares
$(SPARES_TARGETS): check-spares-%: $$(BUILD)/$$*/layout/$$(call level_stage,$$*,$$(SPARES_STAGE)).odb
	@mkdir -p $(CHECKS)
	$(call spares_check,$*,$(<:.odb=.def)) --report $(BUILD)/$(call level_top,$*)/reports/spares.csv --level $* \
	  $(if $(filter $(ECO),$*),--used $$(cat $(ECO_BUILD)/edits/spares_used.txt),$(if $(SPARES_USED),--used $(SPARES_USED))) \
	  | tee $(CHECKS)/spares_$*.log

# ECO 2's top on its own parasitics, with the patched bench
ECO_POWER = POWER_LEVEL=$(ECO) POWER_NAME=power_eco POWER_BENCH_DIR=$(ECO_SRC)/ \
            $(if $(POWER_SPEF_TOP),POWER_SPEF_TOP=$(BUILD)/signoff/$(ECO)/parasitics/TT.spef)
.PHONY: check-power-eco
check-power-eco: $(ECO_SRC)/applied
	$(MAKE) check-power-goals check-tile-power $(ECO_POWER)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The final netlists with sign-off's extracted parasitics, or the database of
# an earlier stage of both levels with parasitics estimated from it
FLAT_STAGE         ?= final
FLAT_TOP_LEVEL     ?= tsort
FLAT_NAME          ?= flat_timing
FLAT_TOP_NETLIST   ?= $(BUILD)/$(FLAT_TOP_LEVEL)/layout/final.v
FLAT_BLOCK_NETLIST ?= $(BUILD)/tsort_tile/layout/final.v
FLAT_SPEF_SLOW     ?= $(BUILD)/signoff/$(FLAT_TOP_LEVEL)/parasitics/SS.spef $(BUILD)/signoff/tsort_tile/parasitics/SS.spef
FLAT_SPEF_FAST     ?= $(BUILD)/signoff/$(FLAT_TOP_LEVEL)/parasitics/FF.spef $(BUILD)/signoff/tsort_tile/parasitics/FF.spef

flat_inputs = $(if $(filter final,$(FLAT_STAGE)), \
  --top-netlist $(FLAT_TOP_NETLIST) --block-netlist $(FLAT_BLOCK_NETLIST) \
  --top-spef $(word 1,$(FLAT_SPEF_SLOW)) $(word 1,$(FLAT_SPEF_FAST)) \
  --block-spef $(word 2,$(FLAT_SPEF_SLOW)) $(word 2,$(FLAT_SPEF_FAST)) --propagated, \
  --top-db $(BUILD)/tsort/layout/$(FLAT_STAGE).odb --block-db $(BUILD)/tsort_tile/layout/$(FLAT_STAGE).odb \
  --rc-tcl $(KIT_RC_TCL) $(if $(filter floorplan power place,$(FLAT_STAGE)),,--propagated))

# A final netlist older than its database no longer matches the extracted
# SPEF, so the check refuses it rather than rewrite the build's netlists.
check-flat-timing: $(if $(filter final,$(FLAT_STAGE)),$(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST), \
                   $(BUILD)/tsort/layout/$(FLAT_STAGE).odb $(BUILD)/tsort_tile/layout/$(FLAT_STAGE).odb) \
                   $(tsort_FUNC_SIGNOFF_SDC)
	@mkdir -p $(CHECKS)
	@$(if $(filter final,$(FLAT_STAGE)),for pair in "$(FLAT_TOP_NETLIST) $(FLAT_TOP_LEVEL)" "$(FLAT_BLOCK_NETLIST) tsort_tile"; do \
	  set -- $$pair; if [ $(BUILD)/$$2/layout/final.odb -nt $$1 ]; then \
	  echo "CHECK ERROR: $$1 is older than $(BUILD)/$$2/layout/final.odb; make $(BUILD)/$$2/layout/final.v"; \
	  exit 2; fi; done)
	python3 scripts/check_flat_timing.py --pnr "$(PNR)" --top tsort --block tsort_tile $(flat_inputs) \
	  --libs-slow $(KIT_LIBS_SLOW) --libs-fast $(KIT_LIBS_FAST) --macro-libs $(KIT_SRAM_LIB) \
	  --views $(call tile_lib,slow) $(call tile_lib,fast) \
	  --mode func=$(tsort_FUNC_SIGNOFF_SDC) shift=$(tsort_SHIFT_SDC) --work $(CHECKS)/$(FLAT_NAME) | tee $(CHECKS)/$(FLAT_NAME).log

# ECO 2's top with the base tiles
.PHONY: check-flat-timing-eco
check-flat-timing-eco:
	$(MAKE) check-flat-timing FLAT_TOP_LEVEL=$(ECO) FLAT_NAME=flat_timing_eco

# ============================================================================
# Bad inputs
# ============================================================================
# Each target runs a check on its bad input from tests/cases and passes only
# when the check reports a violation (exit 1), or, for the unreadable
# netlist, refuses to run (exit 2).
BAD := $(CHECKS)/bad

# $(1) name, $(2) expected exit status, $(3) command
define expect_exit
	@mkdir -p $(BAD)
	@set +e; $(3) > $(BAD)/$(1).log 2>&1; status=$$?; set -e; \
	  grep -E '^(FIGURE|FAIL|PASS|CHECK ERROR)' $(BAD)/$(1).log | tail -n 12; \
	  if [ $$status -eq $(2) ]; then echo "$(1): exit $$status, as expected"; \
	  else echo "$(1): expected exit $(2), got $$status; see $(BAD)/$(1).log"; exit 1; fi
endef

.PHONY: own-checks-bad check-gating-bad check-vt-bad check-netlist-bad check-reset-x-bad check-scan-bad \
        check-power-bad check-power-goals-bad check-tile-power-bad check-flat-timing-bad check-flat-timing-spef-bad
own-checks-bad: check-gating-bad check-vt-bad check-netlist-bad check-reset-x-bad check-scan-bad \
                check-power-bad check-power-goals-bad check-tile-power-bad check-flat-timing-bad check-flat-timing-spef-bad \
                check-entry-gating-bad check-floorplan-bad check-floorplan-top-bad check-power-sources-bad \
                check-spares-bad

check-gating-bad:
	$(call expect_exit,gating,1,python3 scripts/check_gating.py --netlist tests/cases/gating_mostly_free.v \
	  --top gating_case --liberty $(KIT_LIBS_TYP) --min-pct $(GATED_MIN_PCT))

# The two tile mutants that survive sign-off, each an enable term of the entry
# gate held at 1 in a copy of the RTL
ENTRY_GATING_MUTANTS    := insert pop
ENTRY_GATING_TERM_insert = insert & left_valid
ENTRY_GATING_TERM_pop    = pop & valid
ENTRY_GATING_BAD        := $(addprefix check-entry-gating-bad-,$(ENTRY_GATING_MUTANTS))
.PHONY: check-entry-gating-bad $(ENTRY_GATING_BAD)
check-entry-gating-bad: $(ENTRY_GATING_BAD)

$(ENTRY_GATING_BAD): check-entry-gating-bad-%: $(ENTRY_GATING_CHECK)
	@rm -rf $(BAD)/entry_gating_$* $(BAD)/entry_gating_$*_work
	@mkdir -p $(BAD) && cp -r rtl $(BAD)/entry_gating_$*
	sed -i "46s/($(ENTRY_GATING_TERM_$*))/1'b1/" $(BAD)/entry_gating_$*/tile_entry.sv
	@if cmp -s rtl/tile_entry.sv $(BAD)/entry_gating_$*/tile_entry.sv; then \
	  echo "entry_gating_$*: the mutation changed nothing in tile_entry.sv"; exit 2; fi
	$(call expect_exit,entry_gating_$*,1,$(call entry_gating,$(BAD)/entry_gating_$*,$(BAD)/entry_gating_$*_work,workload:+test=workload))
	@grep -q '^FIGURE entry_gating_workload_violations [1-9]' $(BAD)/entry_gating_$*.log || \
	  { echo "entry_gating_$*: no violation reported"; exit 1; }

# The tile's stand-alone bench on the same two copies, where head_data of an
# emptied array must show the empty entries' wrong edges
TILE_BENCH_BAD := $(addprefix bench-tile-alone-bad-,$(ENTRY_GATING_MUTANTS))
.PHONY: bench-tile-alone-bad $(TILE_BENCH_BAD)
bench-tile-alone-bad: $(TILE_BENCH_BAD)

$(TILE_BENCH_BAD): bench-tile-alone-bad-%: $(TILE_BENCH)
	@rm -rf $(BAD)/tile_bench_$* $(BAD)/tile_bench_$*_work
	@mkdir -p $(BAD) && cp -r rtl $(BAD)/tile_bench_$*
	sed -i "46s/($(ENTRY_GATING_TERM_$*))/1'b1/" $(BAD)/tile_bench_$*/tile_entry.sv
	@if cmp -s rtl/tile_entry.sv $(BAD)/tile_bench_$*/tile_entry.sv; then \
	  echo "tile_bench_$*: the mutation changed nothing in tile_entry.sv"; exit 2; fi
	$(call expect_exit,tile_bench_$*,1,$(call tile_bench,$(BAD)/tile_bench_$*,$(BAD)/tile_bench_$*_work))

check-vt-bad:
	$(call expect_exit,vt,1,python3 scripts/check_vt.py --netlist tests/cases/vt_slvt_heavy.v --top vt_case \
	  --liberty $(KIT_LIBS_TYP) --max-pct $(SLVT_MAX_PCT))

check-netlist-bad:
	$(call expect_exit,netlist,2,python3 scripts/check_vt.py --netlist tests/cases/netlist_unreadable.v \
	  --top vt_case --liberty $(KIT_LIBS_TYP) --max-pct $(SLVT_MAX_PCT))

check-reset-x-bad:
	$(call expect_exit,reset_x,1,python3 scripts/check_reset_x.py --sim "$(SIM) $(SIM_NETLIST)" \
	  --level tsort_tile --netlist tests/cases/reset_x_tile_lost_reset.v \
	  --harness tests/reset_x/tsort_tile_reset_tb.sv --harness-top tsort_tile_reset_tb \
	  --cell-models $(CELL_MODELS) --work $(BAD)/reset_x)

check-scan-bad:
	$(call expect_exit,scan,1,python3 scripts/check_scan.py --sim "$(SIM) $(SIM_NETLIST)" --level scan_case \
	  --netlist tests/cases/scan_broken_chains.v --top scan_case --liberty $(KIT_LIBS_TYP) \
	  --cell-models $(CELL_MODELS) --clock clk --hold scan_en=1 test_mode=1 \
	  --max-length $(CHAIN_MAX_FLOPS) --work $(BAD)/scan)

# The synthesized tile with its tile and entry clock gates held open. Its
# data words keep gates of their own behind the entry gates, which hold the
# idle share of this copy under 15 % (9.75 % on release 1.2's first build),
# so the bad input is judged against an idle limit of 5 %.
BAD_IDLE_MAX_PCT := 5
check-power-bad: $(BUILD)/tsort/synth/netlist.v $(BUILD)/tsort_tile/synth/netlist.v
	@mkdir -p $(BAD)
	sed -f tests/cases/power_entry_gates_open.sed $(word 2,$^) > $(BAD)/tsort_tile_gates_open.v
	$(call expect_exit,power,1,python3 scripts/check_power.py $(power_options) --netlist $< \
	  --block $(BAD)/tsort_tile_gates_open.v --work $(BAD)/power --idle-max-pct $(BAD_IDLE_MAX_PCT))

# Release 1.1's figures, above every goal
.PHONY: check-power-goals-bad
check-power-goals-bad:
	$(call expect_exit,power_goals,1,python3 scripts/check_power_goals.py \
	  --log tests/cases/power_goals/release_1_1.log \
	  --goal idle=$(POWER_GOAL_IDLE_MW) --goal partial=$(POWER_GOAL_PARTIAL_MW) --goal full=$(POWER_GOAL_FULL_MW))

# A copy drawing more than the configured tile power
check-tile-power-bad:
	$(call expect_exit,tile_power,1,python3 scripts/check_tile_power.py \
	  --log tests/cases/tile_power/tile_over_budget.log --config signoff/tsort.toml --macro tsort_tile)

# The case's block gets a Liberty view at each corner, so that its port
# budgets count from the top's own register as in the real check
FLAT_CASE       := tests/cases/flat_timing
flat_case_view   = $(BAD)/flat_case/case_block_$(1).lib
flat_case = python3 scripts/check_flat_timing.py --pnr "$(PNR)" --top case_top --block case_block \
  --top-netlist $(FLAT_CASE)/case_top.v --block-netlist $(FLAT_CASE)/case_block.v \
  --top-spef $(FLAT_CASE)/case_top.spef $(FLAT_CASE)/case_top.spef \
  --block-spef $(FLAT_CASE)/case_block.spef $(FLAT_CASE)/case_block.spef \
  --libs-slow $(KIT_LIBS_SLOW) --libs-fast $(KIT_LIBS_FAST) --propagated \
  --views $(call flat_case_view,slow) $(call flat_case_view,fast)

$(call flat_case_view,%): $(FLAT_CASE)/case_block_view.tcl $(FLAT_CASE)/case_block.v $(FLAT_CASE)/case_block.spef
	@mkdir -p $(@D)
	LIBS="$(if $(filter slow,$*),$(KIT_LIBS_SLOW),$(KIT_LIBS_FAST))" LIBRARY=case_block_$* OUT_LIB=$@ \
	  $(PNR) -log $(@:.lib=.log) $< > /dev/null

check-flat-timing-bad: $(call flat_case_view,slow) $(call flat_case_view,fast)
	$(call expect_exit,flat_timing,1,$(flat_case) --mode func=$(FLAT_CASE)/case.sdc --work $(BAD)/flat_timing)

# The same blocks on a clock they meet, with the second copy's SPEF left out
check-flat-timing-spef-bad: $(call flat_case_view,slow) $(call flat_case_view,fast)
	$(call expect_exit,flat_timing_spef,1,$(flat_case) --mode func=$(FLAT_CASE)/case_slow_clock.sdc \
	  --skip-block-spef 'g_copy[1].u_block' --work $(BAD)/flat_timing_spef)
	@grep -q '^FAIL: .* drivers with loads have no parasitics' $(BAD)/flat_timing_spef.log || \
	  { echo "flat_timing_spef: no FAIL line on the missing parasitics"; exit 1; }

# An excerpt of the placed tile around two groups passes. Each fault made from
# it must fail on its own line, and a truncated copy is refused. A spare flop
# given as used still may not drive a chain.
SPARES_CASE        := tests/cases/spares
SPARES_CASE_GROUPS := spare_core_g0 spare_core_g1
SPARES_FAULTS      := input-on-logic output-driving wrong-cell on-chain group-removed truncated
SPARES_BAD         := $(addprefix check-spares-bad-,$(SPARES_FAULTS))
SPARES_EXIT         = $(if $(filter truncated,$(1)),2,1)
SPARES_ARGS_on-chain       := --used spare_core_g0_ff_0
# The excerpt spans two grid cells of 11 um, so its reach is judged at 16 um:
# the whole excerpt reaches 15.2 um, and without one group 24.9 um
SPARES_CASE_REACH          := --reach 16
SPARES_ARGS_group-removed  := $(SPARES_CASE_REACH)
SPARES_LINE_input-on-logic := ^FAIL: spare_core_g0_nand_0 B is on
SPARES_LINE_output-driving := ^FAIL: spare_core_g0_buf_0 Y drives
SPARES_LINE_wrong-cell     := ^FAIL: spare_core_g0_buf_1 is BUFx2
SPARES_LINE_on-chain       := ^FAIL: spare_core_g0_ff_0 drives a scan chain
SPARES_LINE_group-removed  := ^FAIL: core: .* beyond
SPARES_LINE_truncated      := ^CHECK ERROR: .*COMPONENTS says

.PHONY: check-spares-bad check-spares-excerpt check-spares-gating $(SPARES_BAD)
check-spares-bad: check-spares-excerpt check-spares-gating $(SPARES_BAD)

check-spares-excerpt:
	$(call expect_exit,spares_excerpt,0,$(call spares_check,tsort_tile,$(SPARES_CASE)/tile_excerpt.def) \
	  $(SPARES_CASE_REACH))

$(SPARES_BAD): check-spares-bad-%:
	@mkdir -p $(BAD)
	python3 $(SPARES_CASE)/spares_case.py fault --def $(SPARES_CASE)/tile_excerpt.def --group $(SPARES_CASE_GROUPS) \
	  --fault $* --title "spares_$*.def : tile excerpt with a fault" > $(BAD)/spares_$*.def
	$(call expect_exit,spares_$*,$(call SPARES_EXIT,$*),$(call spares_check,tsort_tile,$(BAD)/spares_$*.def) \
	  $(SPARES_ARGS_$*))
	@grep -q '$(SPARES_LINE_$*)' $(BAD)/spares_$*.log || { echo "spares_$*: no line on the fault"; exit 1; }

# The gating check counts a spare group's flops apart while their clock is
# tied low, and one that a change clocks from clk as an ungated flop
spares_gating = python3 scripts/check_gating.py --netlist $(1) --top gating_case --liberty $(KIT_LIBS_TYP) \
  --min-pct $(GATED_MIN_PCT)
check-spares-gating:
	$(call expect_exit,spares_gating,0,$(call spares_gating,$(SPARES_CASE)/gating_spares.v))
	sed 's/ff_1 (.CLK(spare_core_g0_low), .D(spare_core_g0_low))/ff_1 (.CLK(clk), .D(d[0]), .QN())/' \
	  $(SPARES_CASE)/gating_spares.v > $(BAD)/gating_spare_used.v
	@! cmp -s $(SPARES_CASE)/gating_spares.v $(BAD)/gating_spare_used.v || { echo "the edit changed nothing"; exit 2; }
	$(call expect_exit,spares_gating_used,1,$(call spares_gating,$(BAD)/gating_spare_used.v))

# The excerpt, written again from a placed tile
.PHONY: spares-excerpt
spares-excerpt: $(BUILD)/tsort_tile/layout/place.def
	python3 $(SPARES_CASE)/spares_case.py excerpt --def $< --group $(SPARES_CASE_GROUPS) --window 7 8 11 29 \
	  --title "tile_excerpt.def : placed tile around two spare groups" --source "the tile's place stage" \
	  > $(SPARES_CASE)/tile_excerpt.def
