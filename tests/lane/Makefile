# ============================================================================
# Makefile  Lane tile unit testbench
# ============================================================================

ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/lane
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
RTL       := $(ROOT)/rtl/svr_lane.sv $(wildcard $(ROOT)/rtl/svr_lane_*.sv) $(ROOT)/rtl/svr_clock_gate.sv
MODELS    := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv
VECTORS   := $(BUILD)/lane_vectors.hex

.PHONY: all lint directed vectors

all: lint directed vectors

# ----------------------------------------------------------------------------
# Lint and build
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall --top-module svr_lane $(CURDIR)/svr_lane.vlt $(RTL) $(MODELS)

$(BUILD)/tb: svr_lane_tb.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module svr_lane_tb -Mdir $(BUILD)/obj -o $(BUILD)/tb $(RTL) $(MODELS) $<

$(VECTORS): gen_lane_vectors.py $(wildcard $(ROOT)/model/*.py)
	python3 gen_lane_vectors.py --out $@

# ----------------------------------------------------------------------------
# Runs, each ending in BENCH PASS
# ----------------------------------------------------------------------------

directed: $(BUILD)/tb
	cd $(ROOT) && $< +test=directed | tee $(BUILD)/directed.log | grep BENCH
	grep -qx "BENCH PASS" $(BUILD)/directed.log && ! grep -q "BENCH FAIL" $(BUILD)/directed.log

vectors: $(BUILD)/tb $(VECTORS)
	cd $(ROOT) && $< +test=vectors +vectors=$(VECTORS) | tee $(BUILD)/vectors.log | grep -E "BENCH|compared"
	grep -qx "BENCH PASS" $(BUILD)/vectors.log && ! grep -q "BENCH FAIL" $(BUILD)/vectors.log
