# ============================================================================
# Makefile  Gate-level reset and scan simulations of the final netlists
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

ROOT      := $(abspath ../..)
HERE      := $(ROOT)/tests/gate
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
BUILD     ?= $(ROOT)/build/gate
PYTHON    ?= python3
YOSYS     ?= yosys
OPENROAD  ?= openroad
IVERILOG  ?= iverilog -g2012
VVP       ?= vvp -n

LANE_NETLIST ?= $(ROOT)/build/svr_lane/final.v
TOP_NETLIST  ?= $(ROOT)/build/moosomin_svr/final.v
TOP_DESIGN   ?= $(ROOT)/design.json
GATE_TB_DIR  ?= $(HERE)
DEC_EN_FLOP  := decision_enable
CHAIN_FLOPS  ?= $(DEC_EN_FLOP)
RESET_FLOPS  ?= DEC_EN_QN=$(DEC_EN_FLOP)
LANE_WORK    ?= $(BUILD)/lane
TOP_WORK     ?= $(BUILD)/top
RAM_MODELS   := $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/fakeram_256x64.sv

# Time limits in seconds; a run that reaches one fails
LANE_TIMEOUT ?= 900
TOP_TIMEOUT  ?= 10800

.PHONY: all reset-sim-lane reset-sim-top reset-alone-lane reset-alone-top reset-alone-core reset-alone-reg \
        scan-sim-lane scan-sim-top fault-reset-lane fault-scan-lane fault-reset-top fault-scan-top \
        fault-alone-lane fault-alone-core fault-alone-reg fault-dec-en faults odb-netlist clean

all: reset-sim-lane reset-alone-lane scan-sim-lane reset-sim-top reset-alone-top scan-sim-top

faults: fault-reset-lane fault-scan-lane fault-reset-top fault-scan-top fault-alone-lane fault-alone-core \
        fault-alone-reg fault-dec-en

# ============================================================================
# Shared inputs
# ============================================================================

$(BUILD)/cells.v: $(HERE)/cells.sh
	mkdir -p $(BUILD)
	$(HERE)/cells.sh $(PLATFORM) $@

rtl_files = $(shell $(PYTHON) -c "import json, os; print(' '.join(os.path.join('$(ROOT)', f) for f in json.load(open('$(1)'))['files']))")

$(BUILD)/svr_lane.json: $(ROOT)/designs/svr_lane.json $(call rtl_files,$(ROOT)/designs/svr_lane.json) \
                        $(HERE)/rtl_gates.tcl $(HERE)/blackboxes.v
	mkdir -p $(BUILD)
	GATE_BLACKBOXES=$(HERE)/blackboxes.v GATE_TOP=svr_lane GATE_JSON=$@ \
	GATE_RTL="$(call rtl_files,$(ROOT)/designs/svr_lane.json)" $(YOSYS) -q -l $@.log -c $(HERE)/rtl_gates.tcl

$(BUILD)/moosomin_svr.json: $(TOP_DESIGN) $(call rtl_files,$(TOP_DESIGN)) \
                            $(HERE)/rtl_gates.tcl $(HERE)/blackboxes.v
	mkdir -p $(BUILD)
	GATE_BLACKBOXES=$(HERE)/blackboxes.v GATE_TOP=moosomin_svr GATE_JSON=$@ \
	GATE_RTL="$(call rtl_files,$(TOP_DESIGN))" $(YOSYS) -q -l $@.log -c $(HERE)/rtl_gates.tcl

# Inputs must exist; a missing one fails the run
define need_files
	for file in $(1); do \
	    if [[ ! -f $$file ]]; then echo "FAIL  $$file not found"; exit 1; fi; \
	done
endef

# Compile one testbench: work folder, testbench, netlists
define compile
	mkdir -p $(1)
	$(IVERILOG) -I $(1) -I $(GATE_TB_DIR) -o $(1)/$(basename $(notdir $(2))).vvp $(GATE_TB_DIR)/$(2) $(3) $(BUILD)/cells.v \
	    > $(1)/compile.log 2>&1 || { grep -v "sorry: ifnone" $(1)/compile.log | head -20; \
	    echo "FAIL  $(2) does not compile, see $(1)/compile.log"; exit 1; }
endef

# Run a compiled testbench: work folder, testbench, time limit, log name, plusargs
define run
	start=$$(date +%s); \
	status=0; \
	timeout $(3) $(VVP) $(1)/$(basename $(notdir $(2))).vvp $(5) > $(1)/$(4).log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|INFO|GATE SIM) " $(1)/$(4).log || true; \
	echo "$(4): $$(( $$(date +%s) - start )) s, log $(1)/$(4).log"; \
	if (( status == 124 )); then echo "FAIL  $(2) $(5) timed out after $(3) s"; exit 1; fi; \
	if (( status != 0 )) || ! grep -q "^GATE SIM PASS" $(1)/$(4).log; then exit 1; fi
endef

# Compile and run one testbench: work folder, testbench, netlists, time limit
define simulate
	$(call compile,$(1),$(2),$(3))
	$(call run,$(1),$(2),$(4),$(basename $(notdir $(2))),)
endef

# ============================================================================
# Four-state reset
# ============================================================================

reset-sim-lane: $(BUILD)/cells.v $(BUILD)/svr_lane.json
	$(call need_files,$(LANE_NETLIST))
	mkdir -p $(LANE_WORK)
	$(PYTHON) $(HERE)/netlist.py resets --rtl $(BUILD)/svr_lane.json --output $(LANE_WORK)/resets.vh $(LANE_NETLIST)
	$(call simulate,$(LANE_WORK),reset_lane_tb.sv,$(LANE_NETLIST),$(LANE_TIMEOUT))

reset-sim-top: $(BUILD)/cells.v $(BUILD)/moosomin_svr.json
	$(call need_files,$(TOP_NETLIST) $(LANE_NETLIST))
	mkdir -p $(TOP_WORK)
	$(PYTHON) $(HERE)/netlist.py resets --rtl $(BUILD)/moosomin_svr.json --output $(TOP_WORK)/resets.vh \
	    $(addprefix --flop ,$(RESET_FLOPS)) $(TOP_NETLIST) $(LANE_NETLIST)
	$(call simulate,$(TOP_WORK),reset_top_tb.sv,$(TOP_NETLIST) $(LANE_NETLIST) $(RAM_MODELS),$(TOP_TIMEOUT))

# ============================================================================
# Each reset alone, in traffic
# ============================================================================

# The tile's reset at its minimum after traffic with unknown control fields
reset-alone-lane: $(BUILD)/cells.v $(BUILD)/svr_lane.json
	$(call need_files,$(LANE_NETLIST))
	mkdir -p $(LANE_WORK)
	$(PYTHON) $(HERE)/netlist.py resets --rtl $(BUILD)/svr_lane.json --output $(LANE_WORK)/resets.vh $(LANE_NETLIST)
	$(call simulate,$(LANE_WORK),reset_alone_lane_tb.sv,$(LANE_NETLIST),$(LANE_TIMEOUT))

# The block's core reset and register reset, each alone at its minimum.
# ALONE_ARGS=+cycles=N runs another length.
reset-alone-top: reset-alone-core reset-alone-reg

reset-alone-core reset-alone-reg: reset-alone-%: $(BUILD)/cells.v $(BUILD)/moosomin_svr.json
	$(call need_files,$(TOP_NETLIST) $(LANE_NETLIST))
	mkdir -p $(TOP_WORK)/$*
	$(PYTHON) $(HERE)/netlist.py resets --rtl $(BUILD)/moosomin_svr.json --output $(TOP_WORK)/$*/resets.vh \
	    $(addprefix --flop ,$(RESET_FLOPS)) $(TOP_NETLIST) $(LANE_NETLIST)
	$(call compile,$(TOP_WORK)/$*,reset_alone_top_tb.sv,$(TOP_NETLIST) $(LANE_NETLIST) $(RAM_MODELS))
	$(call run,$(TOP_WORK)/$*,reset_alone_top_tb.sv,$(TOP_TIMEOUT),reset_alone_$*,+reset=$* $(ALONE_ARGS))

# ============================================================================
# Scan shift
# ============================================================================

scan-sim-lane: $(BUILD)/cells.v
	$(call need_files,$(LANE_NETLIST))
	mkdir -p $(LANE_WORK)
	$(PYTHON) $(HERE)/netlist.py chains --output $(LANE_WORK)/chains.vh $(LANE_NETLIST)
	$(call simulate,$(LANE_WORK),scan_lane_tb.sv,$(LANE_NETLIST),$(LANE_TIMEOUT))

scan-sim-top: $(BUILD)/cells.v
	$(call need_files,$(TOP_NETLIST) $(LANE_NETLIST))
	mkdir -p $(TOP_WORK)
	$(PYTHON) $(HERE)/netlist.py chains --output $(TOP_WORK)/chains.vh $(addprefix --flop ,$(CHAIN_FLOPS)) \
	    $(TOP_NETLIST) $(LANE_NETLIST)
	$(call simulate,$(TOP_WORK),scan_top_tb.sv,$(TOP_NETLIST) $(LANE_NETLIST) $(RAM_MODELS),$(TOP_TIMEOUT))

# ============================================================================
# Fault runs
# ============================================================================

# Run a check on a bad netlist in a folder and require its own FAIL line:
# target, netlist and work variables, folder, text of the FAIL line.
# Every fault target lists the shared inputs of its check (cells.v and the
# RTL tables), so that this make builds them once before the sub-makes
# start. A sub-make that found them missing would write them while another
# run reads them.
define expect_failure
	status=0; \
	$(MAKE) --no-print-directory $(1) $(2) > $(3)/make.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|INFO|GATE SIM) " $(3)/make.log || true; \
	if (( status == 0 )) || ! grep -Eq "^FAIL  .*$(4)" $(3)/make.log; then \
	    echo "FAIL  $(1) did not fail as expected, see $(3)/make.log"; exit 1; \
	fi
endef

# Each check must fail on a bad netlist. The reset runs have a clock gate's
# enable tied low, so the reset no longer opens the gate in front of θ or
# GAINS. The scan runs have the scan enable of one flop tied low, which cuts
# its chain.
fault-reset-lane: FAULT = $(BUILD)/fault-reset
fault-reset-lane: $(BUILD)/cells.v $(BUILD)/svr_lane.json
	$(call need_files,$(LANE_NETLIST))
	mkdir -p $(FAULT)
	$(PYTHON) $(HERE)/netlist.py tie --cell '^ICG' --instance theta_gate --pin ENA $(LANE_NETLIST) $(FAULT)/svr_lane.v
	$(call expect_failure,reset-sim-lane,LANE_NETLIST=$(FAULT)/svr_lane.v LANE_WORK=$(FAULT),$(FAULT),$\
	    reset flops behind clock gates unknown after reset)
	@echo "PASS  the reset simulation fails on a tile whose clock gate ignores the reset"

fault-scan-lane: FAULT = $(BUILD)/fault-scan
fault-scan-lane: $(BUILD)/cells.v
	$(call need_files,$(LANE_NETLIST))
	mkdir -p $(FAULT)
	$(PYTHON) $(HERE)/netlist.py tie --cell '^SDFH' --nth 100 --pin SE $(LANE_NETLIST) $(FAULT)/svr_lane.v
	$(call expect_failure,scan-sim-lane,LANE_NETLIST=$(FAULT)/svr_lane.v LANE_WORK=$(FAULT),$(FAULT),$\
	    chain [0-9]+: [0-9]+ wrong)
	@echo "PASS  the scan simulation fails on a tile with one scan enable cut"

fault-reset-top: FAULT = $(BUILD)/fault-reset-top
fault-reset-top: $(BUILD)/cells.v $(BUILD)/moosomin_svr.json
	$(call need_files,$(TOP_NETLIST) $(LANE_NETLIST))
	mkdir -p $(FAULT)
	$(PYTHON) $(HERE)/netlist.py tie --cell '^ICG' --instance gains_gate --pin ENA $(TOP_NETLIST) $(FAULT)/moosomin_svr.v
	$(call expect_failure,reset-sim-top,TOP_NETLIST=$(FAULT)/moosomin_svr.v TOP_WORK=$(FAULT),$(FAULT),read of GAINS)
	@echo "PASS  the reset simulation fails on a block whose GAINS clock gate ignores the reset"

fault-scan-top: FAULT = $(BUILD)/fault-scan-top
fault-scan-top: $(BUILD)/cells.v
	$(call need_files,$(TOP_NETLIST) $(LANE_NETLIST))
	mkdir -p $(FAULT)
	$(PYTHON) $(HERE)/netlist.py tie --cell '^SDFH' --nth 100 --pin SE $(TOP_NETLIST) $(FAULT)/moosomin_svr.v
	$(call expect_failure,scan-sim-top,TOP_NETLIST=$(FAULT)/moosomin_svr.v TOP_WORK=$(FAULT),$(FAULT),$\
	    chain [0-9]+: [0-9]+ wrong)
	@echo "PASS  the scan simulation fails on a block with one scan enable cut"

# The runs of each reset alone fail on the same kind of netlist. The tile's
# θ gate and the block's means gate ignore the reset, and the register
# side's read-data gate never opens.
fault-alone-lane: FAULT = $(BUILD)/fault-alone-lane
fault-alone-lane: $(BUILD)/cells.v $(BUILD)/svr_lane.json
	$(call need_files,$(LANE_NETLIST))
	mkdir -p $(FAULT)
	$(PYTHON) $(HERE)/netlist.py tie --cell '^ICG' --instance theta_gate --pin ENA $(LANE_NETLIST) $(FAULT)/svr_lane.v
	$(call expect_failure,reset-alone-lane,LANE_NETLIST=$(FAULT)/svr_lane.v LANE_WORK=$(FAULT),$(FAULT),$\
	    reset flops behind clock gates unknown after the reset in traffic)
	@echo "PASS  the tile's reset in traffic fails on a tile whose clock gate ignores the reset"

fault-alone-core: FAULT = $(BUILD)/fault-alone-core
fault-alone-core: $(BUILD)/cells.v $(BUILD)/moosomin_svr.json
	$(call need_files,$(TOP_NETLIST) $(LANE_NETLIST))
	mkdir -p $(FAULT)
	$(PYTHON) $(HERE)/netlist.py tie --cell '^ICG' --instance means_gate --pin ENA $(TOP_NETLIST) $(FAULT)/moosomin_svr.v
	$(call expect_failure,reset-alone-core,TOP_NETLIST=$(FAULT)/moosomin_svr.v TOP_WORK=$(FAULT),$(FAULT),$\
	    every reset flop behind a clock gate is known after the core reset)
	@echo "PASS  the core reset alone fails on a block whose means gate ignores the reset"

fault-alone-reg: FAULT = $(BUILD)/fault-alone-reg
fault-alone-reg: $(BUILD)/cells.v $(BUILD)/moosomin_svr.json
	$(call need_files,$(TOP_NETLIST) $(LANE_NETLIST))
	mkdir -p $(FAULT)
	$(PYTHON) $(HERE)/netlist.py tie --cell '^ICG' --instance rdata_gate --pin ENA $(TOP_NETLIST) $(FAULT)/moosomin_svr.v
	$(call expect_failure,reset-alone-reg,TOP_NETLIST=$(FAULT)/moosomin_svr.v TOP_WORK=$(FAULT),$(FAULT),$\
	    read of BRIDGE_STATUS in the first cycle after the register reset)
	@echo "PASS  the register reset alone fails on a block whose read-data gate never opens"

# The core reset alone must fail on a block whose DEC_EN flop loads 1 in
# every enabled edge, reset included.
fault-dec-en: FAULT = $(BUILD)/fault-dec-en
fault-dec-en: $(BUILD)/cells.v $(BUILD)/moosomin_svr.json
	$(call need_files,$(TOP_NETLIST) $(LANE_NETLIST))
	mkdir -p $(FAULT)
	$(PYTHON) $(HERE)/netlist.py tie --cell '^SDFH' --instance '$(DEC_EN_FLOP)' --pin D --value 1 \
	    $(TOP_NETLIST) $(FAULT)/moosomin_svr.v
	$(call expect_failure,reset-alone-core,TOP_NETLIST=$(FAULT)/moosomin_svr.v TOP_WORK=$(FAULT),$(FAULT),$\
	    read of CONTROL after the core reset)
	@echo "PASS  the core reset alone fails on a block whose DEC_EN flop ignores the reset"

# ============================================================================
# Netlist of a placed top
# ============================================================================

# The block's routed netlist comes last. Before it, a netlist written from a
# placed or clock-tree database stands in: make odb-netlist ODB=DIR/STAGE.odb
# writes $(BUILD)/moosomin_svr_STAGE.v for TOP_NETLIST.
ODB ?= $(ROOT)/build/moosomin_svr/place.odb

odb-netlist:
	$(call need_files,$(ODB))
	mkdir -p $(BUILD)
	GATE_ODB=$(ODB) GATE_NETLIST=$(BUILD)/moosomin_svr_$(basename $(notdir $(ODB))).v \
	    $(OPENROAD) -exit -no_init $(HERE)/write_netlist.tcl > $(BUILD)/odb-netlist.log 2>&1
	@echo "wrote $(BUILD)/moosomin_svr_$(basename $(notdir $(ODB))).v"

clean:
	rm -rf $(BUILD)
