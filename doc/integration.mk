# ============================================================================
# integration.mk : generated tables of the integration notes
# ============================================================================
# The tables read the final layouts and the scan check logs of one build, and
# RUN names the run that made it (make integration-tables RUN=closure-2). The
# top is the one that the hand-off views take.
# Their inputs are no prerequisites, so that a table never rebuilds a layout.

INTEGRATION_DEF   ?= $(BUILD)/$(VIEW_TOP_SOURCE)/layout/final.def
INTEGRATION_BUMPS ?= $(BUILD)/tsort/reports/bumps.txt
SCAN_LOG_TOP      ?= $(CHECKS)/scan_$(VIEW_TOP_SOURCE).log
SCAN_LOG_TILE     ?= $(CHECKS)/scan_tsort_tile.log
SCAN_FILES_TOP    ?= $(CHECKS)/scan_$(VIEW_TOP_SOURCE)/files.f
RUN               ?=

integration_run = $(if $(strip $(RUN)),,$(error name the run that made the build: make $@ RUN=NAME))

.PHONY: integration-tables pin-table scan-table
integration-tables: pin-table scan-table

pin-table:
	$(integration_run)
	python3 scripts/pin_table.py --run $(RUN) --def $(INTEGRATION_DEF) --tile-lef $(TILE_LEF) \
	  --bumps $(INTEGRATION_BUMPS) --sources signoff/top.toml \
	  --pins-out doc/pins.rst --bands-out doc/bands.rst --bumps-out doc/bumps.rst

scan-table:
	$(integration_run)
	python3 scripts/scan_table.py --run $(RUN) --log $(SCAN_LOG_TOP) --files $(SCAN_FILES_TOP) \
	  --level $(VIEW_TOP_SOURCE) --block tsort_tile=$(SCAN_LOG_TILE) \
	  --def $(INTEGRATION_DEF) --lef $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(TILE_LEF) --out doc/scan_chains.rst

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The first bump of the list changes its net, and one chain runs on two clocks
.PHONY: integration-tables-bad pin-table-bad scan-table-bad
integration-tables-bad: pin-table-bad scan-table-bad

pin-table-bad:
	@mkdir -p $(BAD)
	sed '2{s/^VDD/VSS/;t;s/^VSS/VDD/}' $(INTEGRATION_BUMPS) > $(BAD)/bumps_swapped.txt
	$(call expect_exit,pin_table,1,python3 scripts/pin_table.py --run bad-input --def $(INTEGRATION_DEF) \
	  --tile-lef $(TILE_LEF) --bumps $(BAD)/bumps_swapped.txt --sources signoff/top.toml \
	  --pins-out $(BAD)/pins.rst --bands-out $(BAD)/bands.rst --bumps-out $(BAD)/bumps.rst)

scan-table-bad:
	$(call expect_exit,scan_table,1,python3 scripts/scan_table.py --run bad-input \
	  --log tests/cases/scan_table/two_flops.log --files tests/cases/scan_table/files.f --level scan_case \
	  --def tests/cases/scan_table/mixed_clocks.def \
	  --lef $(KIT_CELL_LEFS) --out $(BAD)/scan_chains.rst)
