# ============================================================================
# power.mk  Power by cell class, tile unit and register
# ============================================================================

# Release databases and the sign-off command's power runs, read only: the
# build folder of a make signoff at the release commit
RELEASE   ?= build/release-1.1
SIGNOFF   ?= $(RELEASE)/signoff
POWER     ?= build/power
CLASSES   ?= $(POWER)/classes
SOURCES   ?= $(POWER)/src
COMMIT    ?= 119b979
FLOW_HOME ?= /opt/orfs/flow
LANES     ?= 0 7
JOBS      ?= 4

PYTHON    ?= python3
VERILATOR ?= verilator
YOSYS     ?= yosys
STA       ?= sta
OPENROAD  ?= openroad

HERE      := flow/power
LANE_MASK := $(shell $(PYTHON) -c "print('%x' % sum(1 << int(lane) for lane in '$(LANES)'.split()))")
VFLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS)

.PHONY: power-classes power-units power-registers power-trial replay-tables release-compare \
        power-block-registers

# ----------------------------------------------------------------------------
# Classes at both levels
# ----------------------------------------------------------------------------

power-classes: | $(CLASSES)
	$(PYTHON) $(HERE)/power_classes.py $(SIGNOFF)/svr_lane/power/instances.tsv \
	  --netlist $(RELEASE)/svr_lane/final.v --clock clk_core \
	  --report $(SIGNOFF)/svr_lane/report.json --json $(CLASSES)/svr_lane.json \
	  | tee $(CLASSES)/svr_lane.txt
	$(PYTHON) $(HERE)/power_classes.py $(SIGNOFF)/moosomin_svr/power/instances.tsv \
	  --netlist $(RELEASE)/moosomin_svr/final.v --clock clk_core --clock clk_reg \
	  --tile svr_lane=$(SIGNOFF)/svr_lane/power/instances.tsv \
	  --macro-mw fakeram_256x64=4 --macro-mw fakeram_256x128=4 \
	  --report $(SIGNOFF)/moosomin_svr/report.json --json $(CLASSES)/moosomin_svr.json \
	  | tee $(CLASSES)/moosomin_svr.txt

# ----------------------------------------------------------------------------
# Release sources
# ----------------------------------------------------------------------------

$(SOURCES)/design.json:
	mkdir -p $(SOURCES)
	git archive $(COMMIT) | tar -x -C $(SOURCES)

# ----------------------------------------------------------------------------
# Lane inputs from the top testbench's sustained workload
# ----------------------------------------------------------------------------

BENCH_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('$(SOURCES)/design.json')); \
  print(' '.join(d['files'] + d['bench']['files']))")

$(POWER)/record/obj/bench: $(SOURCES)/design.json $(HERE)/lane_ports_record.sv
	cd $(SOURCES) && $(VERILATOR) $(VFLAGS) -CFLAGS -O1 --Mdir $(POWER)/record/obj --top-module svr_tb -o bench \
	  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
	  $(BENCH_FILES) $(CURDIR)/$(HERE)/lane_ports_record.sv

$(POWER)/record/ports.stamp: $(POWER)/record/obj/bench
	cd $(SOURCES) && $(POWER)/record/obj/bench +case=workload +cycles=10000 +period_ns=1 \
	  +record_lanes=$(LANE_MASK) | tee $(POWER)/record/run.log
	grep -q "BENCH PASS" $(POWER)/record/run.log
	mv $(SOURCES)/lane_*_ports.hex $(POWER)/record/
	touch $@

# ----------------------------------------------------------------------------
# Replay into a tile netlist
# ----------------------------------------------------------------------------

# Release tile by default
REPLAY_DIR     ?= $(POWER)/replay/b7
REPLAY_ODB     ?=
REPLAY_NETLIST ?= $(RELEASE)/svr_lane/final.v
REPLAY_SPEF    ?= $(SIGNOFF)/svr_lane/parasitics/TT.spef

# The VCD reader annotates cell pins, not nets, so the models are traced.
$(POWER)/models/cells.v: $(HERE)/cell_models.tcl
	mkdir -p $(POWER)/models
	FLOW_HOME=$(FLOW_HOME) MODELS_OUT=$@ $(YOSYS) -q -c $(HERE)/cell_models.tcl

ifneq ($(REPLAY_ODB),)
$(REPLAY_DIR)/tile.v: $(REPLAY_ODB)
	mkdir -p $(REPLAY_DIR)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(OPENROAD) -no_splash -exit $(HERE)/odb_netlist.tcl > $(REPLAY_DIR)/tile_netlist.log
endif

# Unoptimized, since the netlist's trace code takes long to compile at -O1
$(REPLAY_DIR)/obj/replay: $(POWER)/models/cells.v $(HERE)/lane_replay_tb.sv $(SOURCES)/design.json $(REPLAY_NETLIST)
	mkdir -p $(REPLAY_DIR)
	$(VERILATOR) $(VFLAGS) -CFLAGS -O0 --trace --trace-underscore --Mdir $(REPLAY_DIR)/obj --top-module lane_replay_tb -o replay \
	  $(POWER)/models/cells.v $(SOURCES)/tb/models/ICGx1_ASAP7_75t_R.sv $(REPLAY_NETLIST) \
	  $(HERE)/lane_replay_tb.sv > $(REPLAY_DIR)/build.log 2>&1

.PRECIOUS: $(REPLAY_DIR)/lane_%.vcd $(REPLAY_DIR)/lane_%.tsv

$(REPLAY_DIR)/lane_%.vcd: $(REPLAY_DIR)/obj/replay $(POWER)/record/ports.stamp
	$(REPLAY_DIR)/obj/replay +ports=$(POWER)/record/lane_$*_ports.hex +vcd=$@

# A database is timed on the flow's placement estimate, a netlist on its SPEF.
ifneq ($(REPLAY_ODB),)
POWER_TOOL = POWER_ODB=$(REPLAY_ODB) PARASITICS=$(CURDIR)/flow/common/parasitics.tcl $(OPENROAD) -threads $(JOBS)
else
POWER_TOOL = POWER_NETLIST=$(REPLAY_NETLIST) POWER_SPEF=$(REPLAY_SPEF) $(STA) -threads $(JOBS)
endif

$(REPLAY_DIR)/lane_%.tsv: $(REPLAY_DIR)/lane_%.vcd $(HERE)/lane_power.tcl
	FLOW_HOME=$(FLOW_HOME) POWER_SCOPE=lane_replay_tb/dut POWER_VCD=$< POWER_TABLE=$@ \
	  $(POWER_TOOL) -no_splash -exit $(HERE)/lane_power.tcl > $(REPLAY_DIR)/lane_$*_power.log

$(REPLAY_DIR)/lane_%_registers.txt: $(REPLAY_DIR)/lane_%.vcd $(REPLAY_DIR)/lane_%.tsv $(HERE)/register_activity.py
	$(PYTHON) $(HERE)/register_activity.py --netlist $(REPLAY_NETLIST) --vcd $< --scope lane_replay_tb.dut \
	  --power $(REPLAY_DIR)/lane_$*.tsv --json $(REPLAY_DIR)/lane_$*_registers.json > $@

# Units and classes of every replayed lane, against the release's sign-off figure
replay-tables: $(foreach lane,$(LANES),$(REPLAY_DIR)/lane_$(lane).tsv)
	$(PYTHON) $(HERE)/power_units.py --netlist $(REPLAY_NETLIST) \
	  $(foreach lane,$(LANES),--run "lane $(lane), replay=$(REPLAY_DIR)/lane_$(lane).tsv") \
	  --json $(REPLAY_DIR)/units.json > $(REPLAY_DIR)/units.txt
	for lane in $(LANES); do \
	  echo "lane $$lane, replay: tile power by class"; \
	  $(PYTHON) $(HERE)/power_classes.py $(REPLAY_DIR)/lane_$$lane.tsv --netlist $(REPLAY_NETLIST) \
	    --clock clk_core --report $(SIGNOFF)/svr_lane/report.json --json $(REPLAY_DIR)/lane_$${lane}_classes.json \
	    || exit 1; \
	  echo; \
	done > $(REPLAY_DIR)/classes.txt
	cat $(REPLAY_DIR)/units.txt $(REPLAY_DIR)/classes.txt

# ----------------------------------------------------------------------------
# Release tile by unit, class and register
# ----------------------------------------------------------------------------

power-units: | $(POWER)/units
	$(MAKE) -f $(HERE)/power.mk replay-tables
	$(PYTHON) $(HERE)/power_units.py --netlist $(RELEASE)/svr_lane/final.v \
	  --run "lane 0, sign-off activity=$(SIGNOFF)/svr_lane/power/instances.tsv" \
	  $(foreach lane,$(LANES),--run "lane $(lane), replay=$(REPLAY_DIR)/lane_$(lane).tsv") \
	  --json $(POWER)/units/units.json | tee $(POWER)/units/units.txt

power-registers: $(foreach lane,$(LANES),$(REPLAY_DIR)/lane_$(lane)_registers.txt)
	cat $^

# ----------------------------------------------------------------------------
# Controller registers from the top testbench's sustained workload
# ----------------------------------------------------------------------------

# The checkout's RTL and bench, and its top synthesis (make top-synth) for the
# flop names. The flops' power is the release's, whose netlist has the same names.
BLOCK_SOURCES ?= $(CURDIR)
BLOCK_NETLIST ?= build/moosomin_svr/synth.v
BLOCK_POWER   ?= $(SIGNOFF)/moosomin_svr/power/instances.tsv
BLOCK_DIR     ?= $(POWER)/block
BLOCK_OUT     := $(abspath $(BLOCK_DIR))

BLOCK_RTL   = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BLOCK_SOURCES)/design.json'))['files']))")
BLOCK_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('$(BLOCK_SOURCES)/design.json')); \
  print(' '.join(d['files'] + d['bench']['files']))")

$(BLOCK_DIR)/owners.json: $(BLOCK_SOURCES)/design.json $(HERE)/register_owners.tcl
	mkdir -p $(BLOCK_DIR)
	cd $(BLOCK_SOURCES) && FLOW_HOME=$(FLOW_HOME) OWNERS_RTL="$(BLOCK_RTL)" OWNERS_JSON=$(BLOCK_OUT)/owners.json \
	  $(YOSYS) -q -c $(CURDIR)/$(HERE)/register_owners.tcl > $(BLOCK_OUT)/owners.log 2>&1

$(BLOCK_DIR)/obj/bench: $(BLOCK_SOURCES)/design.json $(HERE)/controller_trace.sv $(HERE)/controller_trace.vlt
	mkdir -p $(BLOCK_DIR)
	cd $(BLOCK_SOURCES) && $(VERILATOR) $(VFLAGS) -CFLAGS -O1 --trace --Mdir $(BLOCK_OUT)/obj --top-module svr_tb -o bench \
	  $(CURDIR)/$(HERE)/controller_trace.vlt tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
	  tb/models/ICGx1_ASAP7_75t_R.sv $(BLOCK_FILES) $(CURDIR)/$(HERE)/controller_trace.sv > $(BLOCK_OUT)/build.log 2>&1

$(BLOCK_DIR)/controller.vcd: $(BLOCK_DIR)/obj/bench
	cd $(BLOCK_SOURCES) && $(BLOCK_OUT)/obj/bench +case=workload +cycles=10000 +period_ns=1 \
	  +vcd=$(BLOCK_OUT)/partial.vcd > $(BLOCK_OUT)/run.log
	grep -q "BENCH PASS" $(BLOCK_DIR)/run.log
	mv $(BLOCK_DIR)/partial.vcd $@

# Clocks and resets are read at unit ports, since the block's top scope is not traced.
power-block-registers: $(BLOCK_DIR)/controller.vcd $(BLOCK_DIR)/owners.json $(BLOCK_NETLIST)
	$(PYTHON) $(HERE)/block_register_activity.py --netlist $(BLOCK_NETLIST) --owners $(BLOCK_DIR)/owners.json \
	  --vcd $< --scope svr_tb.dut \
	  --clock clk_core=timebase.clk --clock clk_reg=bridge_reg.clk \
	  --reset clk_core=resets.core_reset --reset clk_reg=resets.reg_reset \
	  --cycles 10000 --power $(BLOCK_POWER) --json $(BLOCK_DIR)/registers.json > $(BLOCK_DIR)/registers.txt
	cat $(BLOCK_DIR)/registers.txt

# ----------------------------------------------------------------------------
# Trial tile with the release's replayed activity
# ----------------------------------------------------------------------------

# TRIAL_NETLIST with TRIAL_SPEF, or TRIAL_ODB timed on estimated parasitics
TRIAL_NAME    ?= trial
TRIAL_NETLIST ?=
TRIAL_SPEF    ?=
TRIAL_ODB     ?=
TRIAL_DIR     := $(POWER)/trial/$(TRIAL_NAME)

power-trial:
ifneq ($(TRIAL_ODB),)
	$(MAKE) -f $(HERE)/power.mk replay-tables REPLAY_DIR=$(TRIAL_DIR) REPLAY_ODB=$(TRIAL_ODB) \
	  REPLAY_NETLIST=$(TRIAL_DIR)/tile.v REPLAY_SPEF=
else ifneq ($(TRIAL_NETLIST),)
	test -n "$(TRIAL_SPEF)"
	$(MAKE) -f $(HERE)/power.mk replay-tables REPLAY_DIR=$(TRIAL_DIR) REPLAY_NETLIST=$(TRIAL_NETLIST) \
	  REPLAY_SPEF=$(TRIAL_SPEF)
else
	@echo "power-trial needs TRIAL_NETLIST and TRIAL_SPEF, or TRIAL_ODB"; exit 1
endif

# ----------------------------------------------------------------------------
# Two releases side by side
# ----------------------------------------------------------------------------

# Build folders of two make signoff runs, each with the classes that
# power-classes wrote from it, e.g. for the later one
#   make -f flow/power/power.mk power-classes RELEASE=build CLASSES=build/power/classes-1.2
BEFORE         ?= $(RELEASE)
AFTER          ?= build
BEFORE_NAME    ?= 1.1
AFTER_NAME     ?= 1.2
BEFORE_CLASSES ?= $(POWER)/classes
AFTER_CLASSES  ?= $(POWER)/classes-$(AFTER_NAME)
COMPARE        ?= $(POWER)/compare

release-compare: | $(COMPARE)
	$(PYTHON) $(HERE)/release_compare.py --before $(BEFORE) --after $(AFTER) \
	  --before-classes $(BEFORE_CLASSES) --after-classes $(AFTER_CLASSES) --names $(BEFORE_NAME) $(AFTER_NAME) \
	  --out $(COMPARE)/release_compare.rst --sources $(COMPARE)/release_compare_sources.txt
	cat $(COMPARE)/release_compare.rst

$(CLASSES) $(POWER)/units $(COMPARE):
	mkdir -p $@
