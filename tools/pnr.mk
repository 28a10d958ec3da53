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

# Figures of a stage: $(call pnr_report,STAGE,ODB STEM,SDC STEM,LOG GLOB,STAGE FOLDER)
define pnr_report
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=$(1)_report \
		STAGE=$(1) STAGE_ODB=$(2).odb STAGE_SDC=$(3).sdc STAGE_LOGS='$(4)' \
		STAGE_REPORT=$(abspath $(PNR_DIR)/$(5)/report.txt)
endef

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-route pnr-eco pnr-final
.PHONY: pnr-clean-floorplan pnr-clean-place pnr-clean-cts pnr-clean-route pnr-clean-final

# A constraint that names nothing in the netlist stops the flow.
pnr-floorplan: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_MAKE) floorplan
	@if grep -h -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(PNR_LOGS)/1_synth.log; then \
		echo "Constraints in $(PNR_SDC) match nothing."; exit 1; fi
	$(call pnr_export,2_floorplan,floorplan)

pnr-place: pnr-floorplan
	$(PNR_MAKE) place
	$(call pnr_export,3_place,place)
	cp $(PNR_REPORTS)/scan_chains.tsv $(PNR_DIR)/place/scan_chains.tsv
	$(call pnr_report,place,3_place,3_place,3_*.log,place)

pnr-cts: pnr-place
	$(PNR_MAKE) cts
	$(call pnr_export,4_cts,cts)
	$(call pnr_report,cts,4_cts,4_cts,4_*.log,cts)

# Global route, detailed route with antenna repair, fill cells
pnr-route: pnr-cts
	$(PNR_MAKE) route
	$(call pnr_export,5_1_grt,grt)
	$(call pnr_report,grt,5_1_grt,5_1_grt,5_1_*.log,grt)
	$(call pnr_export,5_route,route)
	$(call pnr_report,route,5_route,5_route,5_[23]_*.log,route)

# Timing repair on the routed database
$(PNR_RESULTS)/5_4_eco.odb: $(PNR_RESULTS)/5_route.odb flow/eco.tcl
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco

pnr-eco: pnr-route $(PNR_RESULTS)/5_4_eco.odb
	$(call pnr_export,5_4_eco,eco)
	$(call pnr_report,route,5_4_eco,5_4_eco,5_4_*.log,eco)

# Final database, DEF (written before extraction) and GDS merged by KLayout with the SRAM layouts.
# The ECO's database stands in for the flow's metal fill step, which the block does not use.
pnr-final: pnr-eco
	cp $(PNR_RESULTS)/5_4_eco.odb $(PNR_RESULTS)/6_1_fill.odb
	cp $(PNR_RESULTS)/5_4_eco.sdc $(PNR_RESULTS)/6_1_fill.sdc
	cp $(PNR_RESULTS)/5_4_eco.sdc $(PNR_RESULTS)/6_final.sdc
	$(PNR_MAKE) do-6_report do-gds
	mkdir -p $(PNR_DIR)/final
	cp $(PNR_RESULTS)/6_final.def $(PNR_DIR)/final/birdwing_sfn.def
	cp $(PNR_RESULTS)/6_final.v $(PNR_DIR)/final/birdwing_sfn.v
	cp $(PNR_RESULTS)/6_final.sdc $(PNR_DIR)/final/birdwing_sfn.sdc
	cp $(PNR_RESULTS)/6_final.gds $(PNR_DIR)/final/birdwing_sfn.gds
	cp $(PNR_REPORTS)/scan_chains.tsv $(PNR_DIR)/final/scan_chains.tsv
	$(call pnr_report,final,6_final,6_final,6_*.log,final)
	LAYOUT_DEF=$(abspath $(PNR_DIR)/final/birdwing_sfn.def) LAYOUT_PNG=$(abspath $(PNR_DIR)/final/birdwing_sfn.png) \
		LAYOUT_RESOLUTION=4 QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

# Restart from a stage whose scripts or settings changed
pnr-clean-floorplan:
	$(PNR_MAKE) clean_floorplan clean_place clean_cts clean_route clean_finish

pnr-clean-place:
	$(PNR_MAKE) clean_place clean_cts clean_route clean_finish

pnr-clean-cts:
	$(PNR_MAKE) clean_cts clean_route clean_finish

pnr-clean-route:
	$(PNR_MAKE) clean_route clean_finish
	rm -f $(PNR_RESULTS)/5_4_eco.*

pnr-clean-final:
	$(PNR_MAKE) clean_finish
