# ============================================================================
# eco1.mk  Decision-enable ECO on release 1.0's routed block
# ============================================================================

# The ECO starts from the block that the make flow builds for release 1.0,
# whose sources and scripts stay as they are. Its own sources come from
# eco1-sources, which patches a copy of them.
ECO1         := moosomin_svr_eco1
ECO1_BUILD   ?= build/eco1
ECO1_LOGS    := $(ECO1_BUILD)/logs
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_START   ?= $(TOP_BUILD)/final.odb
ECO1_SRC     ?= $(ECO1_BUILD)/src
ECO1_ENV     := TOP_BUILD=$(ECO1_BUILD) TOP_REPORTS=$(ECO1_REPORTS) ECO_START=$(ECO1_START)
ECO1_VIEWS   ?= build/views-eco1
ECO1_CHECKS  ?= build/checks-eco1

.PHONY: eco1-synth eco1-route eco1-finish eco1-signoff eco1-views eco1-checks eco1-gate

eco1-synth: $(ECO1_BUILD)/synth.v
eco1-route: $(ECO1_BUILD)/eco_1.odb
eco1-finish: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds $(ECO1_REPORTS)/eco1.png

$(ECO1_BUILD) $(ECO1_LOGS) $(ECO1_REPORTS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the equivalence check's reference
# ----------------------------------------------------------------------------

eco1_rtl = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)

$(ECO1_BUILD)/synth.stamp: eco1-sources $(TOP_STD_LIBS) FORCE | $(ECO1_BUILD)
	$(STAMP) $@ $(eco1_rtl) flow/top/synth.tcl --setting "$(TOP_ABC_SCRIPT)"

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.stamp | $(ECO1_LOGS) $(ECO1_REPORTS)
	$(call run,$(ECO1_LOGS)/synth.log,TOP_BUILD=$(ECO1_BUILD) TOP_RTL="$(eco1_rtl)" $(TOP_RUN) $(YOSYS) -c flow/top/synth.tcl)
	$(PYTHON) flow/common/cell_report.py $@ --top $(TOP) --out $(ECO1_REPORTS)/synth_cells.txt \
	  --lef $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Edit, route of the touched nets and the router's DRC of the whole die
# ----------------------------------------------------------------------------

# The edit adds the cells in the fill next to their pins and routes the new
# and changed nets globally. The window route of release 1.0's hold ECO then
# routes them. The router's DRC of the whole die follows, against the same
# check of the start database: the nets of a new marker between two objects
# go back to the router as a whole in the next round, and after the last
# round such a marker stops the stage. Each check loads the whole block into
# the router (about 34 GB), so they run one after the other.
ECO1_ROUNDS := 3

$(ECO1_REPORTS)/die_start.rpt: $(ECO1_START) flow/eco1/die_check.tcl | $(ECO1_LOGS) $(ECO1_REPORTS)
	$(call run,$(ECO1_LOGS)/die_start.log,CHECK_DB=$< CHECK_REPORT=$@.part $(TOP_OPENROAD) flow/eco1/die_check.tcl)
	mv $@.part $@

$(ECO1_BUILD)/eco.stamp: $(ECO1_START) FORCE | $(ECO1_BUILD)
	$(STAMP) $@ $< $(TOP_BACK_SCRIPTS) flow/eco1/edit.tcl flow/top/eco.tcl flow/eco1/die_check.tcl \
	  flow/eco1/compare_markers.py --setting "$(ECO1_ROUNDS)"

$(ECO1_BUILD)/eco_1.odb: $(ECO1_BUILD)/eco.stamp $(ECO1_REPORTS)/die_start.rpt | $(ECO1_LOGS) $(ECO1_REPORTS)
	rm -f $(ECO1_BUILD)/eco_* $(ECO1_REPORTS)/eco_* $(ECO1_REPORTS)/eco1_edit.txt $(ECO1_REPORTS)/eco1_markers.txt
	$(call run,$(ECO1_LOGS)/edit.log,$(ECO1_ENV) $(TOP_OPENROAD) flow/eco1/edit.tcl)
	for round in $$(seq 1 $(ECO1_ROUNDS)); do \
	  $(call run,$(ECO1_LOGS)/route_$$round.log,$(ECO1_ENV) ECO_STEP=route ECO_PASS=1 ECO_ROUND=$$round \
	    $(TOP_OPENROAD) flow/top/eco.tcl); \
	  if [ ! -f $@ ]; then continue; fi; \
	  $(call run,$(ECO1_LOGS)/die_eco_$$round.log,CHECK_DB=$@ CHECK_REPORT=$(ECO1_REPORTS)/die_eco.rpt \
	    $(TOP_OPENROAD) flow/eco1/die_check.tcl); \
	  if $(PYTHON) flow/eco1/compare_markers.py --start $(ECO1_REPORTS)/die_start.rpt \
	      --eco $(ECO1_REPORTS)/die_eco.rpt --out $(ECO1_REPORTS)/eco1_markers.txt \
	      --escalate $(ECO1_BUILD)/eco_escalate_1.txt > $(ECO1_LOGS)/markers_$$round.log; then break; fi; \
	  cat $(ECO1_LOGS)/markers_$$round.log; \
	  if [ $$round -eq $(ECO1_ROUNDS) ]; then echo "eco1: new router markers after round $$round"; exit 1; fi; \
	  mv $@ $(ECO1_BUILD)/eco_failed_$$round.odb; \
	done
	@test -f $@ || { echo "eco1: no routed database after $(ECO1_ROUNDS) rounds"; exit 1; }
	@head -n 1 $(ECO1_REPORTS)/eco1_edit.txt; cat $(ECO1_REPORTS)/eco_summary_1.txt $(ECO1_REPORTS)/eco1_markers.txt

# ----------------------------------------------------------------------------
# Final database, netlist, parasitics and timing
# ----------------------------------------------------------------------------

$(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.spef &: \
    $(ECO1_BUILD)/eco_1.odb flow/eco1/finish.tcl flow/eco1/timing.tcl constraints/$(TOP)_shift.sdc
	$(call run,$(ECO1_LOGS)/finish.log,$(ECO1_ENV) $(TOP_OPENROAD) flow/eco1/finish.tcl)
	rm -f $(ECO1_REPORTS)/eco1_timing.txt
	for mode in func shift; do \
	  $(call run,$(ECO1_LOGS)/timing_$$mode.log,$(ECO1_ENV) ECO_MODE=$$mode ECO_SDC=constraints/$(TOP)_$$mode.sdc \
	    $(TOP_OPENROAD) flow/eco1/timing.tcl); \
	done
	@cat $(ECO1_REPORTS)/eco1_summary.txt $(ECO1_REPORTS)/eco1_timing.txt

# ----------------------------------------------------------------------------
# GDS with the tile's layout, and pictures
# ----------------------------------------------------------------------------

$(ECO1_BUILD)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt | $(ECO1_BUILD)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) $(TOP_LANE_LEF) --reference-dir $(ECO1_BUILD)

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.def $(ECO1_BUILD)/klayout.lyt $(TOP_LANE_GDS) flow/top/stream_gds.py
	$(call run,$(ECO1_LOGS)/stream_gds.log,KLAYOUT_TECH=$(ECO1_BUILD)/klayout.lyt DEF=$(ECO1_BUILD)/final.def \
	  CELL_GDS="$(TOP_CELL_GDS)" BLOCK_GDS="$(TOP_LANE_GDS)" EMPTY_CELLS="fakeram_256x128 fakeram_256x64" \
	  GDS=$@ TOP=$(TOP) $(TOP_RUN) $(KLAYOUT) -zz -r flow/top/stream_gds.py)
	@tail -n 1 $(ECO1_LOGS)/stream_gds.log

$(ECO1_REPORTS)/eco1.png: $(ECO1_BUILD)/final.gds flow/eco1/image.py
	$(call run,$(ECO1_LOGS)/image.log,GDS=$< PNG=$@ EDIT_REPORT=$(ECO1_REPORTS)/eco1_edit.txt \
	  $(TOP_RUN) $(KLAYOUT) -zz -r flow/eco1/image.py)

# ----------------------------------------------------------------------------
# Sign-off, views, project checks and gate-level runs of the ECO block
# ----------------------------------------------------------------------------

eco1-signoff: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/synth.v top-bumps-check
	$(SIGNOFF) run signoff/$(ECO1).toml $(SIGNOFF_RECORD) --out build/signoff/$(ECO1) -j $(THREADS)

eco1-views: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds
	$(MAKE) --no-print-directory VIEWS_TOP_DIR=$(ECO1_BUILD) VIEWS_BUILD=$(ECO1_VIEWS) views views-check

eco1-checks: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds
	$(MAKE) --no-print-directory CHECK_TOP_DIR=$(ECO1_BUILD) CHECKS_BUILD=$(ECO1_CHECKS) checks

eco1-gate: $(ECO1_BUILD)/final.v eco1-sources
	$(MAKE) --no-print-directory -C tests/gate --jobs=3 eco1 fault-eco1-dec-en \
	  ECO1_NETLIST=$(abspath $(ECO1_BUILD))/final.v ECO1_SOURCES=$(abspath $(ECO1_SRC))
