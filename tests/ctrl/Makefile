# ============================================================================
# Makefile  Controller unit testbenches
# ============================================================================

ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/ctrl
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
RTL       := $(wildcard $(ROOT)/rtl/*.sv)
MODELS    := $(wildcard $(ROOT)/tb/models/*.sv)

CTRL_TESTS := registers status core_reset reg_reset capture history

.PHONY: all tracker ctrl engines arith read_reset rdata_capture capture_lanes flag_check vectors

all: tracker ctrl engines arith read_reset rdata_capture capture_lanes flag_check

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

$(BUILD)/%/tb: %.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/$*
	$(VERILATOR) --top-module $* -Mdir $(BUILD)/$* -o tb $(RTL) $(MODELS) $<

# Capture bench at each lane count
$(BUILD)/capture_lanes_%/tb: capture_lanes_tb.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/capture_lanes_$*
	$(VERILATOR) --top-module capture_lanes_tb -GLANES=$* -Mdir $(BUILD)/capture_lanes_$* -o tb $(RTL) $(MODELS) $<

# Benches of the top beside the locked testbench, which live in tb/
$(BUILD)/svr_read_reset_tb/tb: $(ROOT)/tb/svr_tb_pkg.sv $(ROOT)/tb/svr_read_reset_tb.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/svr_read_reset_tb
	$(VERILATOR) --top-module svr_read_reset_tb -Mdir $(BUILD)/svr_read_reset_tb -o tb $(RTL) $(MODELS) \
	  $(ROOT)/tb/svr_tb_pkg.sv $(ROOT)/tb/svr_read_reset_tb.sv

$(BUILD)/svr_rdata_capture_tb/tb: $(ROOT)/tb/svr_tb_pkg.sv $(ROOT)/tb/svr_rdata_capture_tb.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/svr_rdata_capture_tb
	$(VERILATOR) --top-module svr_rdata_capture_tb -Mdir $(BUILD)/svr_rdata_capture_tb -o tb $(RTL) $(MODELS) \
	  $(ROOT)/tb/svr_tb_pkg.sv $(ROOT)/tb/svr_rdata_capture_tb.sv

$(BUILD)/svr_tb_flag_check/tb: $(ROOT)/tb/svr_tb_pkg.sv $(ROOT)/tb/svr_tb.sv $(ROOT)/tb/svr_tb_flag_check.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/svr_tb_flag_check
	$(VERILATOR) --top-module svr_tb_flag_check -Mdir $(BUILD)/svr_tb_flag_check -o tb $(RTL) $(MODELS) \
	  $(ROOT)/tb/svr_tb_pkg.sv $(ROOT)/tb/svr_tb.sv $(ROOT)/tb/svr_tb_flag_check.sv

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

read_reset: $(BUILD)/svr_read_reset_tb/tb
	cd $(ROOT) && $< +seed=1 | tee $(BUILD)/read_reset.log | tail -3
	grep -qx "BENCH PASS" $(BUILD)/read_reset.log

# Starts of absent lanes at 12 and 14 lanes, and starts right after a capture at 12, 14 and 16
CAPTURE_LANES_RUNS := 12:absent 14:absent 12:end 14:end 16:end

capture_lanes: $(BUILD)/capture_lanes_12/tb $(BUILD)/capture_lanes_14/tb $(BUILD)/capture_lanes_16/tb
	for item in $(CAPTURE_LANES_RUNS); do \
	  lanes=$${item%%:*}; \
	  test=$${item##*:}; \
	  (cd $(ROOT) && $(BUILD)/capture_lanes_$$lanes/tb +test=$$test > $(BUILD)/capture_lanes_$${lanes}_$$test.log); \
	  tail -3 $(BUILD)/capture_lanes_$${lanes}_$$test.log | head -2; \
	  grep -qx PASS $(BUILD)/capture_lanes_$${lanes}_$$test.log || exit 1; \
	done

RDATA_CAPTURE_TESTS := rdata capture_end capture_reset

rdata_capture: $(BUILD)/svr_rdata_capture_tb/tb
	for test in $(RDATA_CAPTURE_TESTS); do \
	  (cd $(ROOT) && $< +test=$$test > $(BUILD)/rdata_capture_$$test.log); \
	  grep -E "^(SUMMARY|BENCH)" $(BUILD)/rdata_capture_$$test.log; \
	  grep -qx "BENCH PASS" $(BUILD)/rdata_capture_$$test.log || exit 1; \
	done

# Every case of the locked testbench, with its DEC_EN write windows compared
FLAG_CASES := workload:10000 smoke:2000 track_axes:8000 track_oblique:6000 weak_carrier:6000 gaps:10000 \
  reset_mid:8000 saturation:6000

flag_check: $(BUILD)/svr_tb_flag_check/tb
	for item in $(FLAG_CASES); do \
	  name=$${item%%:*}; \
	  (cd $(ROOT) && $< +case=$$name +cycles=$${item##*:} > $(BUILD)/flag_check_$$name.log); \
	  grep -E "^(SUMMARY|BENCH)" $(BUILD)/flag_check_$$name.log; \
	  grep -qx "BENCH PASS" $(BUILD)/flag_check_$$name.log || exit 1; \
	done

# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

vectors:
	cd $(ROOT) && python3 tests/ctrl/gen_tracker_trace.py
	cd $(ROOT) && python3 tests/ctrl/gen_arith_vectors.py
