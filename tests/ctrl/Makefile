# ============================================================================
# Makefile  Controller unit testbenches
# ============================================================================

ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/ctrl
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
RTL       := $(wildcard $(ROOT)/rtl/*.sv)
MODELS    := $(wildcard $(ROOT)/tb/models/*.sv)

CTRL_TESTS := registers status core_reset reg_reset capture history

.PHONY: all tracker ctrl engines arith vectors

all: tracker ctrl engines arith

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

$(BUILD)/%/tb: %.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/$*
	$(VERILATOR) --top-module $* -Mdir $(BUILD)/$* -o tb $(RTL) $(MODELS) $<

# ----------------------------------------------------------------------------
# Runs, each ending in PASS
# ----------------------------------------------------------------------------

tracker: $(BUILD)/tracker_tb/tb
	cd $(ROOT) && $< | tee $(BUILD)/tracker.log | tail -3
	grep -qx PASS $(BUILD)/tracker.log

ctrl: $(BUILD)/ctrl_tb/tb
	for test in $(CTRL_TESTS); do \
	  (cd $(ROOT) && $< +test=$$test > $(BUILD)/ctrl_$$test.log); \
	  tail -3 $(BUILD)/ctrl_$$test.log | head -2; \
	  grep -qx PASS $(BUILD)/ctrl_$$test.log || exit 1; \
	done

engines: $(BUILD)/engines_tb/tb
	cd $(ROOT) && $< | tee $(BUILD)/engines.log | tail -3
	grep -qx PASS $(BUILD)/engines.log

arith: $(BUILD)/arith_tb/tb
	cd $(ROOT) && $< | tee $(BUILD)/arith.log | tail -3
	grep -qx PASS $(BUILD)/arith.log

# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

vectors:
	cd $(ROOT) && python3 tests/ctrl/gen_tracker_trace.py
	cd $(ROOT) && python3 tests/ctrl/gen_arith_vectors.py
