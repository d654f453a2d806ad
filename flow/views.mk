# ============================================================================
# views.mk  Hand-off views of both levels and their read-back
# ============================================================================

# Final tile and block, and the tile's LEF and Liberty from lane-views, each
# overridable so that the views can be written from a build elsewhere
VIEWS_LANE_DIR  ?= $(LANE_BUILD)
VIEWS_LANE_LIBS ?= $(LANE_BUILD)/views
VIEWS_TOP_DIR   ?= $(TOP_BUILD)
VIEWS_BUILD     ?= build/views

VIEWS_LANE   := $(VIEWS_BUILD)/svr_lane
VIEWS_TOP    := $(VIEWS_BUILD)/moosomin_svr
VIEWS_WORK   := $(VIEWS_BUILD)/work
VIEWS_CHECKS := $(VIEWS_BUILD)/check

# Cores and tools, e.g. VIEWS_CPUS=12
VIEWS_CPUS     ?=
VIEWS_RUN      := $(if $(VIEWS_CPUS),taskset -c $(VIEWS_CPUS))
STA            ?= sta
VIEWS_OPENROAD := $(VIEWS_RUN) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
VIEWS_PYROAD   := $(VIEWS_RUN) $(OPENROAD) -python -no_splash -threads $(THREADS) -exit
VIEWS_STA      := $(VIEWS_RUN) $(STA) -no_init -no_splash -threads $(THREADS) -exit

# Kit views
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_KIT_LEF  := $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VIEWS_RAM_LEF  := $(addprefix $(VIEWS_PLATFORM)/lef/,fakeram_256x128.lef fakeram_256x64.lef)
VIEWS_RAM_LIB  := $(addprefix $(VIEWS_PLATFORM)/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)
VIEWS_RAMS     := fakeram_256x128 fakeram_256x64

# Constraints of each mode, as sign-off reads them
VIEWS_LANE_FUNC  := constraints/svr_lane_func.sdc constraints/svr_lane_drive.sdc constraints/svr_lane_io.sdc
VIEWS_LANE_SHIFT := constraints/svr_lane_shift.sdc constraints/svr_lane_drive.sdc constraints/svr_lane_io.sdc
VIEWS_TOP_FUNC   := constraints/moosomin_svr_func.sdc
VIEWS_TOP_SHIFT  := constraints/moosomin_svr_shift.sdc

# Pin files of the block, committed and built
VIEWS_PIN_ORDER := constraints/moosomin_svr.pins
VIEWS_PIN_FILES := moosomin_svr_south.pins.csv moosomin_svr_north.pins.csv

VIEWS_LANE_FILES := $(addprefix $(VIEWS_LANE)/svr_lane,.lef .gds .v _power.v .spef _ss.lib _tt.lib _ff.lib \
  _func.sdc _shift.sdc)
VIEWS_TOP_FILES  := $(addprefix $(VIEWS_TOP)/moosomin_svr,.lef .abstract.txt .gds .v _power.v .spef _func.sdc \
  _shift.sdc) \
  $(addprefix $(VIEWS_TOP)/,$(VIEWS_PIN_FILES))

.PHONY: views views-lane views-top views-pins views-check views-fault

views: views-lane views-top
views-lane: $(VIEWS_LANE_FILES)
views-top: $(VIEWS_TOP_FILES)

$(VIEWS_LANE) $(VIEWS_TOP) $(VIEWS_WORK):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Tile: the final stage's files and the lane-views outputs as they stand
# ----------------------------------------------------------------------------

$(VIEWS_LANE)/svr_lane.lef: $(VIEWS_LANE_LIBS)/svr_lane.lef | $(VIEWS_LANE)
	cp $< $@

$(VIEWS_LANE)/svr_lane_%.lib: $(VIEWS_LANE_LIBS)/svr_lane_%.lib | $(VIEWS_LANE)
	cp $< $@

$(VIEWS_LANE)/svr_lane.gds: $(VIEWS_LANE_DIR)/final.gds | $(VIEWS_LANE)
	cp $< $@

$(VIEWS_LANE)/svr_lane.v: $(VIEWS_LANE_DIR)/final.v | $(VIEWS_LANE)
	cp $< $@

# The kit's rules file holds one OpenRCX model, so one SPEF serves the
# slow, typical and fast corners alike.
$(VIEWS_LANE)/svr_lane.spef: $(VIEWS_LANE_DIR)/final.spef | $(VIEWS_LANE)
	cp $< $@

$(VIEWS_LANE)/svr_lane_power.v: $(VIEWS_LANE_DIR)/final.odb flow/views/power_netlist.tcl | $(VIEWS_LANE) $(VIEWS_WORK)
	$(call run,$(VIEWS_WORK)/svr_lane_power.log,VIEW_DB=$< VIEW_OUT=$@ $(VIEWS_OPENROAD) flow/views/power_netlist.tcl)

# Tile SDC by mode, with the slack it gives for the read-back
VIEWS_LANE_TIMING := VIEW_TOP=svr_lane VIEW_NETLIST=$(VIEWS_LANE)/svr_lane.v VIEW_SPEF=$(VIEWS_LANE)/svr_lane.spef \
  VIEW_EXTRA_LIBS=
VIEWS_SDC_SCRIPTS := flow/views/write_sdc.tcl flow/views/timing_setup.tcl /opt/signoff/sdc.tcl

$(VIEWS_LANE)/svr_lane_func.sdc $(VIEWS_WORK)/svr_lane_func.slack &: $(VIEWS_LANE_FUNC) $(VIEWS_SDC_SCRIPTS) \
    $(VIEWS_LANE)/svr_lane.v $(VIEWS_LANE)/svr_lane.spef | $(VIEWS_WORK)
	$(call run,$(VIEWS_WORK)/svr_lane_func_sdc.log,$(VIEWS_LANE_TIMING) VIEW_MODE_SDC="$(VIEWS_LANE_FUNC)" \
	  VIEW_OUT=$(VIEWS_LANE)/svr_lane_func.sdc VIEW_FIGURES=$(VIEWS_WORK)/svr_lane_func.slack $(VIEWS_STA) flow/views/write_sdc.tcl)

$(VIEWS_LANE)/svr_lane_shift.sdc $(VIEWS_WORK)/svr_lane_shift.slack &: $(VIEWS_LANE_SHIFT) $(VIEWS_SDC_SCRIPTS) \
    $(VIEWS_LANE)/svr_lane.v $(VIEWS_LANE)/svr_lane.spef | $(VIEWS_WORK)
	$(call run,$(VIEWS_WORK)/svr_lane_shift_sdc.log,$(VIEWS_LANE_TIMING) VIEW_MODE_SDC="$(VIEWS_LANE_SHIFT)" \
	  VIEW_OUT=$(VIEWS_LANE)/svr_lane_shift.sdc VIEW_FIGURES=$(VIEWS_WORK)/svr_lane_shift.slack $(VIEWS_STA) flow/views/write_sdc.tcl)

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

# OpenROAD's abstract, with the M8 straps added to the M9 supply pins and
# M1 to M7 obstructed over the whole die
$(VIEWS_TOP)/moosomin_svr.lef: $(VIEWS_TOP_DIR)/final.odb flow/views/abstract.py | $(VIEWS_TOP) $(VIEWS_WORK)
	$(call run,$(VIEWS_WORK)/moosomin_svr_abstract.log,$(VIEWS_PYROAD) flow/views/abstract.py $< $@ \
	  --signal-top M7 --supply-layers M8 M9)

# Outline and pin shapes, which the sign-off compares with the released ones
$(VIEWS_TOP)/moosomin_svr.abstract.txt: $(VIEWS_TOP)/moosomin_svr.lef flow/views/abstract_pins.py
	$(PYTHON) flow/views/abstract_pins.py $< --macro moosomin_svr --output $@

# The block's stream already holds the tiles' layout.
$(VIEWS_TOP)/moosomin_svr.gds: $(VIEWS_TOP_DIR)/final.gds | $(VIEWS_TOP)
	cp $< $@

$(VIEWS_TOP)/moosomin_svr.spef: $(VIEWS_TOP_DIR)/final.spef | $(VIEWS_TOP)
	cp $< $@

# Hierarchical netlists: the tile's module, then the block's with sixteen
# instances of it
$(VIEWS_TOP)/moosomin_svr.v: $(VIEWS_LANE)/svr_lane.v $(VIEWS_TOP_DIR)/final.v | $(VIEWS_TOP)
	cat $^ > $@

$(VIEWS_WORK)/moosomin_svr_top_power.v: $(VIEWS_TOP_DIR)/final.odb flow/views/power_netlist.tcl | $(VIEWS_WORK)
	$(call run,$(VIEWS_WORK)/moosomin_svr_power.log,VIEW_DB=$< VIEW_OUT=$@ $(VIEWS_OPENROAD) flow/views/power_netlist.tcl)

$(VIEWS_TOP)/moosomin_svr_power.v: $(VIEWS_LANE)/svr_lane_power.v $(VIEWS_WORK)/moosomin_svr_top_power.v | $(VIEWS_TOP)
	cat $^ > $@

# Block SDC by mode, timed with the tile's views as sign-off times it
VIEWS_TOP_TIMING := VIEW_TOP=moosomin_svr VIEW_NETLIST=$(VIEWS_TOP_DIR)/final.v VIEW_SPEF=$(VIEWS_TOP)/moosomin_svr.spef \
  VIEW_EXTRA_LIBS="$(VIEWS_RAM_LIB) $(VIEWS_LANE)/svr_lane_%c.lib"
VIEWS_TOP_TIMING_INPUTS := $(VIEWS_SDC_SCRIPTS) $(VIEWS_TOP_DIR)/final.v $(VIEWS_TOP)/moosomin_svr.spef \
  $(VIEWS_LANE)/svr_lane_ss.lib $(VIEWS_LANE)/svr_lane_ff.lib

$(VIEWS_TOP)/moosomin_svr_func.sdc $(VIEWS_WORK)/moosomin_svr_func.slack &: $(VIEWS_TOP_FUNC) $(VIEWS_TOP_TIMING_INPUTS) \
    | $(VIEWS_WORK)
	$(call run,$(VIEWS_WORK)/moosomin_svr_func_sdc.log,$(VIEWS_TOP_TIMING) VIEW_MODE_SDC="$(VIEWS_TOP_FUNC)" \
	  VIEW_OUT=$(VIEWS_TOP)/moosomin_svr_func.sdc VIEW_FIGURES=$(VIEWS_WORK)/moosomin_svr_func.slack \
	  $(VIEWS_STA) flow/views/write_sdc.tcl)

$(VIEWS_TOP)/moosomin_svr_shift.sdc $(VIEWS_WORK)/moosomin_svr_shift.slack &: $(VIEWS_TOP_SHIFT) $(VIEWS_TOP_TIMING_INPUTS) \
    | $(VIEWS_WORK)
	$(call run,$(VIEWS_WORK)/moosomin_svr_shift_sdc.log,$(VIEWS_TOP_TIMING) VIEW_MODE_SDC="$(VIEWS_TOP_SHIFT)" \
	  VIEW_OUT=$(VIEWS_TOP)/moosomin_svr_shift.sdc VIEW_FIGURES=$(VIEWS_WORK)/moosomin_svr_shift.slack \
	  $(VIEWS_STA) flow/views/write_sdc.tcl)

# ----------------------------------------------------------------------------
# Pin files of the south and north edges
# ----------------------------------------------------------------------------

$(addprefix $(VIEWS_TOP)/,$(VIEWS_PIN_FILES)) &: $(VIEWS_TOP_DIR)/final.odb $(VIEWS_PIN_ORDER) flow/views/pin_files.py \
    | $(VIEWS_TOP) $(VIEWS_WORK)
	$(call run,$(VIEWS_WORK)/pin_files.log,$(VIEWS_PYROAD) flow/views/pin_files.py $< $(VIEWS_PIN_ORDER) \
	  --south $(VIEWS_TOP)/moosomin_svr_south.pins.csv --north $(VIEWS_TOP)/moosomin_svr_north.pins.csv)

# The pin files are committed; this target writes them again from the block.
views-pins: $(addprefix $(VIEWS_TOP)/,$(VIEWS_PIN_FILES))
	cp $^ constraints/

# ============================================================================
# Read-back: each view by the tool that consumes it
# ============================================================================

# A session writes its log and exit status and never stops make, so that
# every view is reported. The summary fails on any of them.
VIEWS_CHECK_RUNS := lane-lef top-lef lane-netlist lane-power top-netlist top-power liberty liberty-yosys \
  lane-func lane-shift top-func top-shift top-spef lane-gds top-gds

views_session = code=0; $(1) > $(@D)/log 2>&1 || code=$$?; echo $$code > $@

views-check: $(foreach run,$(VIEWS_CHECK_RUNS),$(VIEWS_CHECKS)/$(run)/status)
	@failed=0; for run in $(VIEWS_CHECK_RUNS); do \
	  folder=$(VIEWS_CHECKS)/$$run; \
	  grep -E '^(PASS|FAIL)' $$folder/log || { echo "FAIL  $$run printed no verdict, see $$folder/log"; failed=1; }; \
	  if [ "$$(cat $$folder/status)" != 0 ]; then \
	    grep -qE '^FAIL' $$folder/log || echo "FAIL  $$run stopped with status $$(cat $$folder/status), see $$folder/log"; \
	    failed=1; \
	  fi; \
	done; exit $$failed

# LEFs by OpenROAD, against the final DEFs

$(VIEWS_CHECKS)/lane-lef/status: $(VIEWS_LANE)/svr_lane.lef $(VIEWS_LANE_DIR)/final.def FORCE
	mkdir -p $(@D)
	$(call views_session,$(VIEWS_PYROAD) flow/views/read_lef.py $< --def $(VIEWS_LANE_DIR)/final.def \
	  --lefs $(VIEWS_KIT_LEF) --signal-top M6 --supply-layers M6 \
	  --partners sum_in:sum_out coef_out:coef_in phase_from_outer:phase_to_inner phase_to_outer:phase_from_inner \
	  scan_in:scan_out)

VIEWS_TOP_LEF_CHECK = $(VIEWS_PYROAD) flow/views/read_lef.py $(1) --def $(VIEWS_TOP_DIR)/final.def \
  --lefs $(VIEWS_KIT_LEF) $(VIEWS_RAM_LEF) $(VIEWS_LANE)/svr_lane.lef --signal-top M7 --supply-layers M8 M9 \
  --pin-files $(addprefix $(VIEWS_TOP)/,$(VIEWS_PIN_FILES))

$(VIEWS_CHECKS)/top-lef/status: $(VIEWS_TOP)/moosomin_svr.lef $(VIEWS_TOP_DIR)/final.def $(VIEWS_LANE)/svr_lane.lef \
    $(addprefix $(VIEWS_TOP)/,$(VIEWS_PIN_FILES)) FORCE
	mkdir -p $(@D)
	$(call views_session,$(call VIEWS_TOP_LEF_CHECK,$<))

# Netlists by OpenROAD, against the final databases
$(VIEWS_CHECKS)/lane-netlist/status: $(VIEWS_LANE)/svr_lane.v $(VIEWS_LANE_DIR)/final.odb FORCE
	mkdir -p $(@D)
	$(call views_session,$(VIEWS_PYROAD) flow/views/read_netlist.py $< --name "svr_lane netlist" --top svr_lane \
	  --lefs $(VIEWS_KIT_LEF) --database $(VIEWS_LANE_DIR)/final.odb)

$(VIEWS_CHECKS)/lane-power/status: $(VIEWS_LANE)/svr_lane_power.v $(VIEWS_LANE_DIR)/final.odb FORCE
	mkdir -p $(@D)
	$(call views_session,$(VIEWS_PYROAD) flow/views/read_netlist.py $< --name "svr_lane power netlist" --top svr_lane \
	  --lefs $(VIEWS_KIT_LEF) --database $(VIEWS_LANE_DIR)/final.odb --power)

$(VIEWS_CHECKS)/top-netlist/status: $(VIEWS_TOP)/moosomin_svr.v $(VIEWS_TOP_DIR)/final.odb $(VIEWS_LANE_DIR)/final.odb FORCE
	mkdir -p $(@D)
	$(call views_session,$(VIEWS_PYROAD) flow/views/read_netlist.py $< --name "moosomin_svr netlist" \
	  --top moosomin_svr --lefs $(VIEWS_KIT_LEF) $(VIEWS_RAM_LEF) --database $(VIEWS_TOP_DIR)/final.odb \
	  --tile-database $(VIEWS_LANE_DIR)/final.odb)

$(VIEWS_CHECKS)/top-power/status: $(VIEWS_TOP)/moosomin_svr_power.v $(VIEWS_TOP_DIR)/final.odb $(VIEWS_LANE_DIR)/final.odb FORCE
	mkdir -p $(@D)
	$(call views_session,$(VIEWS_PYROAD) flow/views/read_netlist.py $< --name "moosomin_svr power netlist" \
	  --top moosomin_svr --lefs $(VIEWS_KIT_LEF) $(VIEWS_RAM_LEF) --database $(VIEWS_TOP_DIR)/final.odb \
	  --tile-database $(VIEWS_LANE_DIR)/final.odb --power)

# Liberty by OpenSTA and Yosys
$(VIEWS_CHECKS)/liberty/status: $(foreach corner,ss tt ff,$(VIEWS_LANE)/svr_lane_$(corner).lib) FORCE
	mkdir -p $(@D)
	$(call views_session,VIEW_CELL=svr_lane VIEW_DIR=$(VIEWS_LANE) VIEW_REPORTS=$(@D) \
	  $(VIEWS_STA) flow/views/read_liberty.tcl)

$(VIEWS_CHECKS)/liberty-yosys/status: $(VIEWS_CHECKS)/liberty/status
	mkdir -p $(@D)
	$(call views_session,VIEW_CELL=svr_lane VIEW_DIR=$(VIEWS_LANE) VIEW_REPORTS=$(VIEWS_CHECKS)/liberty \
	  $(VIEWS_RUN) $(YOSYS) -q -c flow/views/read_liberty_yosys.tcl)

# SPEF and SDC by OpenSTA on the netlists
$(VIEWS_CHECKS)/lane-%/status: $(VIEWS_LANE)/svr_lane_%.sdc $(VIEWS_WORK)/svr_lane_%.slack FORCE
	mkdir -p $(@D)
	$(call views_session,$(VIEWS_LANE_TIMING) VIEW_SDC=$< VIEW_FIGURES=$(VIEWS_WORK)/svr_lane_$*.slack \
	  VIEW_REPORTS=$(@D) $(VIEWS_STA) flow/views/read_timing.tcl)

$(VIEWS_CHECKS)/top-%/status: $(VIEWS_TOP)/moosomin_svr_%.sdc $(VIEWS_WORK)/moosomin_svr_%.slack FORCE
	mkdir -p $(@D)
	$(call views_session,$(VIEWS_TOP_TIMING) VIEW_SDC=$< VIEW_FIGURES=$(VIEWS_WORK)/moosomin_svr_$*.slack \
	  VIEW_REPORTS=$(@D) $(VIEWS_STA) flow/views/read_timing.tcl)

# The hierarchical netlist with the block's SPEF and the tile's on every tile
$(VIEWS_CHECKS)/top-spef/status: $(VIEWS_TOP)/moosomin_svr.v $(VIEWS_TOP)/moosomin_svr.spef $(VIEWS_LANE)/svr_lane.spef FORCE
	mkdir -p $(@D)
	$(call views_session,VIEW_TOP=moosomin_svr VIEW_NETLIST=$< VIEW_SPEF=$(VIEWS_TOP)/moosomin_svr.spef \
	  VIEW_TILE=svr_lane VIEW_TILE_SPEF=$(VIEWS_LANE)/svr_lane.spef VIEW_EXTRA_LIBS="$(VIEWS_RAM_LIB)" VIEW_CORNERS=ss \
	  VIEW_REPORTS=$(@D) $(VIEWS_STA) flow/views/read_timing.tcl)

# GDS by KLayout, against the final DEFs
$(VIEWS_CHECKS)/lane-gds/status: $(VIEWS_LANE)/svr_lane.gds $(VIEWS_LANE_DIR)/final.def FORCE
	mkdir -p $(@D)
	$(call views_session,$(VIEWS_RUN) $(KLAYOUT) -zz -r flow/views/read_gds.py -rd gds=$< \
	  -rd def_file=$(VIEWS_LANE_DIR)/final.def -rd top_metal=M6)

$(VIEWS_CHECKS)/top-gds/status: $(VIEWS_TOP)/moosomin_svr.gds $(VIEWS_TOP_DIR)/final.def FORCE
	mkdir -p $(@D)
	$(call views_session,$(VIEWS_RUN) $(KLAYOUT) -zz -r flow/views/read_gds.py -rd gds=$< \
	  -rd def_file=$(VIEWS_TOP_DIR)/final.def -rd top_metal=M9 -rd macros="svr_lane $(VIEWS_RAMS)" \
	  -rd empty="$(VIEWS_RAMS)")

# ----------------------------------------------------------------------------
# Damaged views: each read-back must fail on its own
# ----------------------------------------------------------------------------

# Each case under tests/cases/views damages a copy of one view, and its
# read-back must stop with the line given here. The target fails if any
# read-back passes its damaged view.
VIEWS_FAULT       := $(VIEWS_BUILD)/fault
VIEWS_FAULT_CASES := lef netlist spef sdc liberty liberty-yosys gds

VIEWS_FAULT_LEF = $(call VIEWS_TOP_LEF_CHECK,$(VIEWS_FAULT)/lef/moosomin_svr.lef)
VIEWS_FAULT_NETLIST = $(VIEWS_PYROAD) flow/views/read_netlist.py $(VIEWS_FAULT)/netlist/svr_lane.v \
  --name "svr_lane netlist" --top svr_lane --lefs $(VIEWS_KIT_LEF) --database $(VIEWS_LANE_DIR)/final.odb
VIEWS_FAULT_SPEF = VIEW_TOP=svr_lane VIEW_NETLIST=$(VIEWS_LANE)/svr_lane.v VIEW_SPEF=$(VIEWS_FAULT)/spef/svr_lane.spef \
  VIEW_EXTRA_LIBS= VIEW_REPORTS=$(VIEWS_FAULT)/spef $(VIEWS_STA) flow/views/read_timing.tcl
VIEWS_FAULT_SDC = $(VIEWS_LANE_TIMING) VIEW_SDC=$(VIEWS_FAULT)/sdc/svr_lane_func.sdc \
  VIEW_FIGURES=$(VIEWS_WORK)/svr_lane_func.slack VIEW_REPORTS=$(VIEWS_FAULT)/sdc $(VIEWS_STA) flow/views/read_timing.tcl
VIEWS_FAULT_LIBERTY = VIEW_CELL=svr_lane VIEW_DIR=$(VIEWS_FAULT)/liberty VIEW_REPORTS=$(VIEWS_FAULT)/liberty \
  $(VIEWS_STA) flow/views/read_liberty.tcl
VIEWS_FAULT_LIBERTY_YOSYS = VIEW_CELL=svr_lane VIEW_DIR=$(VIEWS_FAULT)/liberty VIEW_REPORTS=$(VIEWS_FAULT)/liberty \
  $(VIEWS_RUN) $(YOSYS) -q -c flow/views/read_liberty_yosys.tcl
VIEWS_FAULT_GDS = $(VIEWS_RUN) $(KLAYOUT) -zz -r flow/views/read_gds.py -rd gds=$(VIEWS_FAULT)/gds/svr_lane.gds \
  -rd def_file=$(VIEWS_LANE_DIR)/final.def -rd top_metal=M6

views_fault_case = code=0; $(2) > $(VIEWS_FAULT)/$(1)/log 2>&1 || code=$$?; \
  if [ $$code != 0 ] && grep -qE '$(3)' $(VIEWS_FAULT)/$(1)/log; then \
    echo "PASS  views-fault $(1): $$(grep -m1 -E '$(3)' $(VIEWS_FAULT)/$(1)/log)"; \
  else \
    echo "FAIL  views-fault $(1): the read-back did not fail as it must (status $$code), see $(VIEWS_FAULT)/$(1)/log"; \
    failed=1; \
  fi

views-fault: $(VIEWS_TOP_FILES) $(VIEWS_LANE_FILES) $(VIEWS_WORK)/svr_lane_func.slack
	mkdir -p $(addprefix $(VIEWS_FAULT)/,$(VIEWS_FAULT_CASES))
	$(PYTHON) tests/cases/views/move_lef_pin.py $(VIEWS_TOP)/moosomin_svr.lef $(VIEWS_FAULT)/lef/moosomin_svr.lef
	$(PYTHON) tests/cases/views/swap_netlist_pins.py $(VIEWS_LANE)/svr_lane.v $(VIEWS_FAULT)/netlist/svr_lane.v
	$(PYTHON) tests/cases/views/drop_spef_net.py $(VIEWS_LANE)/svr_lane.spef $(VIEWS_FAULT)/spef/svr_lane.spef
	$(PYTHON) tests/cases/views/shorten_sdc_clock.py $(VIEWS_LANE)/svr_lane_func.sdc $(VIEWS_FAULT)/sdc/svr_lane_func.sdc
	$(PYTHON) tests/cases/views/damage_liberty.py $(VIEWS_LANE) $(VIEWS_FAULT)/liberty
	$(VIEWS_RUN) $(KLAYOUT) -zz -r tests/cases/views/add_m7_shape.py -rd source=$(VIEWS_LANE)/svr_lane.gds \
	  -rd target=$(VIEWS_FAULT)/gds/svr_lane.gds
	@failed=0; \
	$(call views_fault_case,lef,$(VIEWS_FAULT_LEF),^FAIL  lef moosomin_svr pins .*1 of other shapes \(rx_stokes\[37\]\)); \
	$(call views_fault_case,netlist,$(VIEWS_FAULT_NETLIST),^FAIL  svr_lane netlist connections); \
	$(call views_fault_case,spef,$(VIEWS_FAULT_SPEF),^FAIL  spef svr_lane ss  .* 1 drivers without parasitics); \
	$(call views_fault_case,sdc,$(VIEWS_FAULT_SDC),^FAIL  sdc svr_lane ss max); \
	$(call views_fault_case,liberty,$(VIEWS_FAULT_LIBERTY),^FAIL  liberty tt ); \
	$(call views_fault_case,liberty-yosys,$(VIEWS_FAULT_LIBERTY_YOSYS),^ERROR: ); \
	$(call views_fault_case,gds,$(VIEWS_FAULT_GDS),^FAIL  gds svr_lane metals); \
	exit $$failed
