# Release 1.1: the functional ECO on the routed 1.0 database, included by the top Makefile after
# pnr.mk. Synthesis (gatesyn) takes the patched RTL, laypnr builds the target netlist with the 1.0
# layout's scan chains and clock gate names (flow/eco_start_gates.tcl, flow/eco_target.tcl), and its
# update_netlist and follow_edits commands take the routed 1.0 design onto it (flow/functional_eco.tcl).

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
ECO_PATCHES   := $(wildcard eco/rtl.patch eco/bench.patch)
ECO_SYNTH     := $(ECO_DIR)/synth/$(TOP).v
ECO_TARGET    := $(ECO_DIR)/target
ECO_WORK       = $(abspath $(ECO_DIR)/pnr)/orfs
ECO_RESULTS    = $(ECO_WORK)/results/ihp-sg13g2/birdwing_sfn/base
ECO_REPORTS    = $(ECO_WORK)/reports/ihp-sg13g2/birdwing_sfn/base
ECO_LOGS       = $(ECO_WORK)/logs/ihp-sg13g2/birdwing_sfn/base
ECO_FINAL     := $(ECO_DIR)/pnr/final
# The start is the 1.0 layout of this build
ECO_START_ODB := $(abspath build/pnr)/orfs/results/ihp-sg13g2/birdwing_sfn/base/6_final.odb
ECO_START_DEF := build/pnr/final/$(TOP).def

# Variables that point the checks of the other includes at the ECO's copy and layout
ECO_VARS = BUILD=$(ECO_DIR) PNR_DIR=$(ECO_DIR)/pnr RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" \
           CONFIG=signoff/$(TOP)_eco.toml VC_BENCH_TB=$(ECO_SRC)/tb/birdwing_sfn_vc_tb.sv

ECO_PNR_MAKE = $(MAKE) --no-print-directory -C $(ECO_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) WORK_HOME=$(ECO_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH)) SDC_FILE=$(abspath $(PNR_SDC)) \
	ECO_TARGET=$(abspath $(ECO_TARGET))/$(TOP).v ECO_EDIT_TCL=$(abspath tools/eco_edit.tcl)

.PHONY: eco-src eco-synth eco-layout

# Patched copy of the RTL and bench, with a design.json whose files point at it
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)

eco-synth: eco-src
	$(MAKE) --no-print-directory $(ECO_VARS) synth

# The 1.0 layout must be built first (make pnr-final). The target netlist and the edit take about
# three minutes.
eco-layout: eco-synth
	test -f $(ECO_START_ODB) || { echo "eco-layout: no 1.0 layout at $(ECO_START_ODB) (make pnr-final)"; exit 1; }
	rm -rf $(ECO_TARGET) $(ECO_WORK) $(ECO_FINAL)
	mkdir -p $(ECO_TARGET) $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_FINAL)
	cp $(ECO_START_ODB) $(ECO_RESULTS)/6_start.odb
	cp $(dir $(ECO_START_ODB))6_final.sdc $(ECO_RESULTS)/6_start.sdc
	ECO_START_ODB=$(ECO_START_ODB) ECO_START_GATES=$(ECO_TARGET)/start_gates.tsv \
	  $(LAYPNR) -exit flow/eco_start_gates.tcl > $(ECO_TARGET)/start_gates.log 2>&1 \
	  || { tail -20 $(ECO_TARGET)/start_gates.log; exit 1; }
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) ECO_SYNTH=$(ECO_SYNTH) ECO_START_GATES=$(ECO_TARGET)/start_gates.tsv \
	  ECO_START_CHAINS=build/pnr/final/scan_chains.tsv ECO_CHAINS=$(ECO_REPORTS)/scan_chains.tsv \
	  ECO_TARGET=$(ECO_TARGET)/$(TOP).v $(LAYPNR) -threads 4 -exit flow/eco_target.tcl > $(ECO_TARGET)/target.log 2>&1 \
	  || { tail -20 $(ECO_TARGET)/target.log; exit 1; }
	grep -h 'FLW-094' $(ECO_TARGET)/target.log
	$(ECO_PNR_MAKE) run RUN_SCRIPT=$(abspath flow/functional_eco.tcl) RUN_LOG_NAME_STEM=6_1_fill
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_PNR_MAKE) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/$(TOP).sdc
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP).gds
	cp $(ECO_REPORTS)/scan_chains.tsv $(ECO_REPORTS)/eco_cells.tsv $(ECO_FINAL)/
	$(ECO_PNR_MAKE) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=6_eco_report \
		STAGE=final STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_LOGS='6_*.log' \
		STAGE_REPORT=$(abspath $(ECO_FINAL)/report.txt)
	LAYOUT_DEF=$(abspath $(ECO_FINAL)/$(TOP).def) LAYOUT_PNG=$(abspath $(ECO_FINAL)/$(TOP).png) \
		LAYOUT_RESOLUTION=4 QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
