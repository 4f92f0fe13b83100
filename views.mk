# ============================================================================
# views.mk : hand-off views of both levels for chip integration
# ============================================================================
# GDS, LEF and netlist of each level, and its Liberty, SPEF and stand-alone
# SDC for each corner and mode, all from the final layouts

VIEWS          := $(BUILD)/views
VIEWS_WORK     := $(BUILD)/views-work
VIEWS_CHECK    := $(VIEWS_WORK)/check
VIEW_LEVELS    := tsort tsort_tile
# The level whose layout gives the top's views: ECO 2's top, which release
# 1.4 hands over with the base tile (VIEW_TOP_SOURCE=tsort gives the base's)
VIEW_TOP_SOURCE ?= $(ECO)
view_source     = $(if $(filter tsort,$(1)),$(VIEW_TOP_SOURCE),$(1))
VIEW_MODES     := func shift
VIEW_CORNERS   := $(TILE_VIEW_CORNERS)

# Sign-off's extracted parasitics, on which the stand-alone SDC is timed
VIEW_PARASITICS ?= $(BUILD)/signoff

# ----------------------------------------------------------------------------
# Timers
# ----------------------------------------------------------------------------
# The stand-alone SDC is written by the open timer that sign-off runs, on the
# layout read from DEF. The layout tool times an output delay with a
# reference pin against the register's early arrival where sign-off takes
# the late one, and a timer without the layout database counts the macros'
# clock pins into the mean arrival. The views are read back in the open
# timer alone, as a chip integrator would.
HANDOFF_TIMER  := openroad -no_init -no_splash -threads $(PNR_THREADS) -exit
READBACK_TIMER := sta -no_init -no_splash -threads $(PNR_THREADS) -exit

# ----------------------------------------------------------------------------
# Corners and levels
# ----------------------------------------------------------------------------
view_kit_slow  := SLOW
view_kit_typ   := TYP
view_kit_fast  := FAST
view_spef_slow := SS
view_spef_typ  := TT
view_spef_fast := FF

# Macros of each level, read by their Liberty and LEF
view_macro_libs_tsort      = $(KIT_SRAM_LIB) $(call tile_lib,$(1))
view_macro_libs_tsort_tile =
view_lefs_tsort           := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(TILE_LEF)
view_lefs_tsort_tile      := $(KIT_TECH_LEF) $(KIT_CELL_LEFS)

# The top's constraints derate the bin memory's cells, so the read-back
# reads its library beside the kit's
view_readback_libs_tsort      := $(KIT_SRAM_LIB)
view_readback_libs_tsort_tile :=

# $(1) level, $(2) mode or corner, $(3) corner
view_libs   = $(KIT_LIBS_$(view_kit_$(2))) $(call view_macro_libs_$(1),$(2))
view_sdc    = $(if $(filter func,$(2)),$($(1)_SDC),$($(1)_SHIFT_SDC))
view_spef   = $(VIEW_PARASITICS)/$(call view_source,$(1))/parasitics/$(view_spef_$(2)).spef
handoff_sdc = $(VIEWS)/$(1)_$(2)_$(3).sdc

HANDOFF_SDCS := $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES), \
                  $(foreach corner,$(VIEW_CORNERS),$(call handoff_sdc,$(level),$(mode),$(corner)))))
VIEW_FILES   := $(foreach level,$(VIEW_LEVELS),$(VIEWS)/$(level).gds $(VIEWS)/$(level).lef $(VIEWS)/$(level).v \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).lib $(VIEWS)/$(level)_$(corner).spef)) \
                $(HANDOFF_SDCS)

.PHONY: views
views: $(VIEW_FILES)
	ls $(VIEWS)

# ----------------------------------------------------------------------------
# Layout, netlist and the tile's views
# ----------------------------------------------------------------------------
$(VIEWS)/%.gds: $(BUILD)/$$(call view_source,%)/layout/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/%.v: $(BUILD)/$$(call view_source,%)/layout/final.v
	@mkdir -p $(@D)
	cp $< $@

# The top was laid out on these very views of the tile
$(VIEWS)/tsort_tile.lef: $(TILE_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tsort_tile_$(corner).lib): $(VIEWS)/tsort_tile_%.lib: $(call tile_lib,%)
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tsort_tile_$(corner).spef): $(VIEWS)/tsort_tile_%.spef: $(call tile_lib,%)
	@mkdir -p $(@D)
	cp $(<:.lib=.spef) $@

# ----------------------------------------------------------------------------
# The top's views
# ----------------------------------------------------------------------------
# Views leave out the port drivers, whose delay would be counted into every
# arc, and each corner has a session of its own.
TOP_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tsort_$(corner).lib)

$(VIEWS_WORK)/tsort_views.sdc: $(tsort_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_VIEW_LIBS): $(VIEWS)/tsort_%.lib: $(BUILD)/$(VIEW_TOP_SOURCE)/layout/final.odb $(VIEWS_WORK)/tsort_views.sdc \
                                       flow/top/abstract.tcl
	@mkdir -p $(@D)
	LEVEL=tsort SDC=$(VIEWS_WORK)/tsort_views.sdc CORNER=$* IN_DB=$< \
	OUT_LIB=$@ OUT_LEF=$(if $(filter slow,$*),$(VIEWS)/tsort.lef) REPORT_DIR=$(VIEWS_WORK) \
	$(tsort_LAYOUT_ENV) $(PNR) -log $(VIEWS_WORK)/tsort_$*.log flow/top/abstract.tcl

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tsort_$(corner).spef): $(VIEWS)/tsort_%.spef: $(VIEWS)/tsort_%.lib ;
$(VIEWS)/tsort.lef: $(VIEWS)/tsort_slow.lib ;

# ----------------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------------
# Each mode's constraints are read on the final layout with sign-off's
# parasitics and the tree propagated, and written again with every port
# delay a number against the clock edge at the port. Parasitics of an
# older layout still load, net by net where names agree, and give wrong
# arrivals without an error, so a SPEF older than the layout or one with
# nets that the layout lacks stops the rule.
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rule
$(call handoff_sdc,$(1),$(2),$(3)): $(BUILD)/$(call view_source,$(1))/layout/final.def $(call view_sdc,$(1),$(2)) \
    $(call view_spef,$(1),$(3)) $(call view_libs,$(1),$(3)) scripts/write_handoff_sdc.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	@echo "stand-alone SDC $$@ from $(call view_sdc,$(1),$(2)) and $(call view_spef,$(1),$(3))"
	@if [ $$< -nt $(call view_spef,$(1),$(3)) ]; then \
	  echo "VIEWS ERROR: $(call view_spef,$(1),$(3)) is older than $$<; run make signoff"; exit 1; fi
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$(call view_sdc,$(1),$(2)) IN_DEF=$$< LEFS="$(view_lefs_$(1))" \
	LIBS="$(call view_libs,$(1),$(3))" SPEF=$(call view_spef,$(1),$(3)) OUT_SDC=$$@ \
	$(HANDOFF_TIMER) scripts/write_handoff_sdc.tcl > $(VIEWS_WORK)/$(1)_$(2)_$(3)_sdc.log 2>&1 || \
	  { tail -n 5 $(VIEWS_WORK)/$(1)_$(2)_$(3)_sdc.log; exit 1; }
	@if grep -m 3 '$(call view_spef,$(1),$(3)) line .* not found' $(VIEWS_WORK)/$(1)_$(2)_$(3)_sdc.log; then \
	  echo "VIEWS ERROR: $(call view_spef,$(1),$(3)) does not match $$<"; rm -f $$@; exit 1; fi
	@grep '^REFERENCE' $(VIEWS_WORK)/$(1)_$(2)_$(3)_sdc.log
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

$(VIEW_PARASITICS)/%.spef:
	@echo "VIEWS ERROR: no $@; the stand-alone SDC is timed on sign-off's parasitics (make signoff)"
	@exit 1

# ============================================================================
# Checks
# ============================================================================
# The pins of every Liberty view against the LEF and the netlist, and each
# level's Liberty view read back as a black box with its stand-alone SDC in
# a fresh session for each mode and corner. The checks read build/views as
# it stands and build nothing, so a missing view fails them. make -k
# check-views runs all.
VIEW_PIN_CHECKS := $(addprefix check-view-pins-,$(VIEW_LEVELS))
VIEW_WRAPPERS   := $(addprefix check-view-wrapper-,$(VIEW_LEVELS))
VIEW_READBACKS  := $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES), \
                     $(foreach corner,$(VIEW_CORNERS),check-view-readback-$(level)-$(mode)-$(corner))))

.PHONY: check-views check-views-bad $(VIEW_PIN_CHECKS) $(VIEW_WRAPPERS) $(VIEW_READBACKS)
check-views: $(VIEW_PIN_CHECKS) $(VIEW_READBACKS)

$(VIEW_PIN_CHECKS): check-view-pins-%:
	@mkdir -p $(VIEWS_CHECK)
	python3 scripts/check_view_pins.py --level $* --netlist $(VIEWS)/$*.v --lef $(VIEWS)/$*.lef \
	  --liberty $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$*_$(corner).lib) | tee $(VIEWS_CHECK)/pins_$*.log

# A netlist of one instance of the level, and the inputs that nothing reads
$(VIEW_WRAPPERS): check-view-wrapper-%:
	@mkdir -p $(VIEWS_CHECK)
	python3 scripts/check_view_pins.py --level $* --netlist $(VIEWS)/$*.v --wrapper $(VIEWS_CHECK)/$*_views.v \
	  --unread $(VIEWS_CHECK)/$*_unread.txt

# $(1) level, $(2) mode, $(3) corner, $(4) Liberty view, $(5) SDC
readback = LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBS="$(KIT_LIBS_$(view_kit_$(3))) $(view_readback_libs_$(1))" \
  VIEW_LIB=$(4) WRAPPER=$(VIEWS_CHECK)/$(1)_views.v SDC=$(5) UNREAD=$(VIEWS_CHECK)/$(1)_unread.txt \
  $(READBACK_TIMER) scripts/check_views.tcl

define readback_rule
check-view-readback-$(1)-$(2)-$(3): check-view-wrapper-$(1)
	@status=0; $(call readback,$(1),$(2),$(3),$(VIEWS)/$(1)_$(3).lib,$(call handoff_sdc,$(1),$(2),$(3))) \
	  > $(VIEWS_CHECK)/$(1)_$(2)_$(3).log 2>&1 || status=$$$$?; \
	  grep -E '^(  |SETUP|HOLD|PASS|FAIL)' $(VIEWS_CHECK)/$(1)_$(2)_$(3).log || true; exit $$$$status
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call readback_rule,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The tile's slow view with one input turned into an output, and its
# functional SDC at the slow corner without the head outputs' delays
VIEWS_BAD := $(VIEWS_WORK)/bad

check-views-bad: check-view-wrapper-tsort_tile
	@mkdir -p $(VIEWS_BAD)
	sed '/pin("ins_valid")/,/direction/ s/direction : input/direction : output/' $(VIEWS)/tsort_tile_slow.lib \
	  > $(VIEWS_BAD)/tsort_tile_slow.lib
	! cmp -s $(VIEWS)/tsort_tile_slow.lib $(VIEWS_BAD)/tsort_tile_slow.lib
	$(call expect_exit,view_pins,1,python3 scripts/check_view_pins.py --level tsort_tile --netlist $(VIEWS)/tsort_tile.v \
	  --lef $(VIEWS)/tsort_tile.lef --liberty $(VIEWS_BAD)/tsort_tile_slow.lib $(VIEWS)/tsort_tile_typ.lib \
	  $(VIEWS)/tsort_tile_fast.lib)
	@grep -q 'tsort_tile_slow.lib: ins_valid is output, the netlist has input' $(BAD)/view_pins.log || \
	  { echo "view_pins: the flipped pin is not named"; exit 1; }
	grep -v 'head_outputs$$' $(call handoff_sdc,tsort_tile,func,slow) > $(VIEWS_BAD)/tsort_tile_func_slow.sdc
	! cmp -s $(call handoff_sdc,tsort_tile,func,slow) $(VIEWS_BAD)/tsort_tile_func_slow.sdc
	$(call expect_exit,view_readback,1,$(call readback,tsort_tile,func,slow,$(VIEWS)/tsort_tile_slow.lib,$(VIEWS_BAD)/tsort_tile_func_slow.sdc))
	@grep -q '^  port head_valid (output) has no constrained path' $(BAD)/view_readback.log || \
	  { echo "view_readback: the unconstrained head output is not named"; exit 1; }
