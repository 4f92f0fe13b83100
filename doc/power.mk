# ============================================================================
# power.mk : power report of each workload
# ============================================================================
# The power check runs on the final netlists with sign-off's typical-corner
# parasitics. Its log, both levels' sign-off reports and the specification's
# IR budget then give doc/power.rst. RUN and COMMIT name the build, as in
# make power-report RUN=closure-2 COMMIT=8d7667c. The top is the one that the
# hand-off views take (VIEW_TOP_SOURCE), ECO 2's with its patched bench.

POWER_REPORT           := doc/power.rst
POWER_REPORT_WORK      ?= $(BUILD)/checks-power
POWER_REPORT_TOP       := $(call level_netlist,$(VIEW_TOP_SOURCE),final)
POWER_REPORT_TILE      := $(call level_netlist,tsort_tile,final)
POWER_REPORT_SPEF_TOP  ?= $(BUILD)/signoff/$(VIEW_TOP_SOURCE)/parasitics/TT.spef
POWER_REPORT_SPEF_TILE ?= $(BUILD)/signoff/tsort_tile/parasitics/TT.spef
POWER_REPORT_SIGNOFF   := $(BUILD)/signoff/tsort_tile/report.json $(BUILD)/signoff/$(VIEW_TOP_SOURCE)/report.json
RUN                    ?=
COMMIT                 ?=
# The power check's figures of the last release, shown beside the new ones
POWER_PREVIOUS         ?= release-1.2 runs/data/release-1.2-power.log

# The report reads a finished build and rebuilds nothing, so the inputs are
# checked here rather than listed as prerequisites. The table is written on
# a missed target too, and make then ends with the check's status.
.PHONY: power-report
power-report: POWER_BENCH_DIR = $(if $(filter $(ECO),$(VIEW_TOP_SOURCE)),$(ECO_SRC)/)
power-report:
	@if [ -z "$(RUN)" ] || [ -z "$(COMMIT)" ]; then echo "power-report: give RUN=NAME COMMIT=HASH"; exit 2; fi
	@for file in $(POWER_REPORT_TOP) $(POWER_REPORT_TILE) $(POWER_REPORT_SPEF_TOP) $(POWER_REPORT_SPEF_TILE) \
	  $(POWER_REPORT_SIGNOFF); do \
	  if [ ! -f $$file ]; then echo "power-report: missing $$file"; exit 2; fi; done
	@for pair in "$(POWER_REPORT_TOP) $(VIEW_TOP_SOURCE)" "$(POWER_REPORT_TILE) tsort_tile"; do \
	  set -- $$pair; if [ $(BUILD)/$$2/layout/final.odb -nt $$1 ]; then \
	  echo "power-report: $$1 is older than $(BUILD)/$$2/layout/final.odb; make $$1"; exit 2; fi; done
	@mkdir -p $(POWER_REPORT_WORK)
	status=0; \
	{ python3 scripts/check_power.py $(power_options) --netlist $(POWER_REPORT_TOP) --block $(POWER_REPORT_TILE) \
	    --spef-top $(POWER_REPORT_SPEF_TOP) --spef-block $(POWER_REPORT_SPEF_TILE) --block-master tsort_tile \
	    --work $(POWER_REPORT_WORK)/power 2>&1 | tee $(POWER_REPORT_WORK)/power.log; } || status=$$?; \
	if [ $$status -gt 1 ]; then exit $$status; fi; \
	python3 scripts/power_table.py --log $(POWER_REPORT_WORK)/power.log --plan doc/plan.rst \
	  --signoff tsort_tile $(word 1,$(POWER_REPORT_SIGNOFF)) --signoff tsort $(word 2,$(POWER_REPORT_SIGNOFF)) \
	  --idle-max-pct $(IDLE_MAX_PCT) --partial-max-pct $(PARTIAL_MAX_PCT) \
	  --run $(RUN) --commit $(COMMIT) --target power-report --out $(POWER_REPORT) \
	  $(if $(POWER_PREVIOUS),--previous $(POWER_PREVIOUS)); \
	exit $$status
