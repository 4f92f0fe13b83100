# ============================================================================
# Makefile : quick tests of the reference model
# ============================================================================
BUILD   ?= ../build/model
SOURCES := ../rtl/tsort_pkg.sv tsort_model_pkg.sv tsort_model_test.sv

.PHONY: test clean

test: $(BUILD)/Vtsort_model_test
	$(BUILD)/Vtsort_model_test | tee $(BUILD)/test.log
	grep -q '^MODEL PASS' $(BUILD)/test.log

$(BUILD)/Vtsort_model_test: $(SOURCES)
	verilator --binary -j 4 -Wno-fatal --top-module tsort_model_test --Mdir $(BUILD) $(SOURCES)

clean:
	rm -rf $(BUILD)
