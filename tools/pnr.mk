# Layout flow: OpenROAD-flow-scripts run by laypnr, from the gatesyn netlist

LAYPNR        ?= /usr/local/bin/laypnr
PNR_CORES     ?= 8
PNR_NETLIST   ?= build/synth/birdwing_sfn.v
PNR_SDC       ?= constraints/func.sdc
PNR_DIR       ?= build/pnr
PNR_CONFIG    ?= flow/config.mk

PNR_WORK      = $(abspath $(PNR_DIR))/orfs
PNR_RESULTS   = $(PNR_WORK)/results/ihp-sg13g2/birdwing_sfn/base
PNR_LOGS      = $(PNR_WORK)/logs/ihp-sg13g2/birdwing_sfn/base
PNR_REPORTS   = $(PNR_WORK)/reports/ihp-sg13g2/birdwing_sfn/base

# laypnr takes the place of openroad in every stage. Its odb is not OpenROAD's, so each stage
# is also written as DEF. The -o options keep the flow from synthesizing again.
PNR_MAKE = $(MAKE) --no-print-directory -C $(PNR_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
	-o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# A new netlist or SDC starts the layout afresh, since -o hides their changes from the flow.
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) $(PNR_SDC)
	rm -rf $(PNR_RESULTS) $(PNR_LOGS) $(PNR_REPORTS)
	mkdir -p $(PNR_RESULTS) $(PNR_LOGS) $(PNR_REPORTS)
	cp $(PNR_NETLIST) $@
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc

# Exports a stage's database as DEF with its SDC: $(call pnr_export,ODB STEM,STAGE FOLDER)
define pnr_export
	mkdir -p $(PNR_DIR)/$(2)
	$(PNR_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def \
		ODB_FILE=$(PNR_RESULTS)/$(1).odb DEF_FILE=$(abspath $(PNR_DIR)/$(2)/birdwing_sfn.def)
	cp $(PNR_RESULTS)/$(1).sdc $(PNR_DIR)/$(2)/birdwing_sfn.sdc
endef

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-route pnr-clean-floorplan pnr-clean-place pnr-clean-cts
# A constraint that names nothing in the netlist stops the flow.
pnr-floorplan: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_MAKE) floorplan
	@if grep -h -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(PNR_LOGS)/1_synth.log; then \
		echo "Constraints in $(PNR_SDC) match nothing."; exit 1; fi
	$(call pnr_export,2_floorplan,floorplan)

pnr-place: pnr-floorplan
	$(PNR_MAKE) place
	$(call pnr_export,3_place,place)
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report \
		PLACE_REPORT=$(abspath $(PNR_DIR)/place/report.txt)

pnr-cts: pnr-place
	$(PNR_MAKE) cts
	$(call pnr_export,4_cts,cts)

pnr-route: pnr-cts
	$(PNR_MAKE) route
	$(call pnr_export,5_route,route)

# Restart from a stage whose scripts or settings changed
pnr-clean-floorplan:
	$(PNR_MAKE) clean_floorplan clean_place clean_cts clean_route

pnr-clean-place:
	$(PNR_MAKE) clean_place clean_cts clean_route

pnr-clean-cts:
	$(PNR_MAKE) clean_cts clean_route
