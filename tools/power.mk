# Idle power ratio: the idle and workload runs of the bench on a gate-level netlist in the simulator,
# cut to the windows the runs print, read into the timer. Included after sim.mk.

POWER_DIR   := $(BUILD)/power
POWER_STAGE ?= synth
POWER_NETLIST = $(if $(filter synth,$(POWER_STAGE)),$(SYNTH_NETLIST),$(PNR_DIR)/$(POWER_STAGE)/$(TOP).v)
# Optional parasitics at the typical corner, for a routed netlist
POWER_SPEF  ?=
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: power-ratio

power-ratio: $(POWER_NETLIST)
	rm -rf $(POWER_DIR)/$(POWER_STAGE)
	mkdir -p $(POWER_DIR)/$(POWER_STAGE)
	set -e; cd $(POWER_DIR)/$(POWER_STAGE); for run in idle workload; do \
	  $(GATE_SIM) -DFUNCTIONAL $(abspath $(POWER_NETLIST)) $(addprefix $(CURDIR)/,$(BENCH_FILES)) \
	    --top birdwing_sfn_tb -vcd $$run.vcd +test=$$run +period_ns=10 > $$run.log 2>&1; \
	  grep -q "scoreboard: .* 0 errors" $$run.log || { echo "power-ratio: the $$run run did not finish clean"; exit 1; }; \
	done
	set -e; cd $(POWER_DIR)/$(POWER_STAGE); \
	  python3 $(CURDIR)/scripts/vcd_window.py idle.vcd idle_window.vcd \
	    $$(awk '/^FIGURE idle_start_ns/ {print $$3}' idle.log) $$(awk '/^FIGURE idle_end_ns/ {print $$3}' idle.log); \
	  python3 $(CURDIR)/scripts/vcd_window.py workload.vcd workload_window.vcd \
	    $$(awk '/^FIGURE workload_start_ns/ {print $$3}' workload.log) $$(awk '/^FIGURE workload_end_ns/ {print $$3}' workload.log); \
	  rm -f idle.vcd workload.vcd
	set -o pipefail; NETLIST=$(POWER_NETLIST) SDC=constraints/func.sdc SPEF=$(POWER_SPEF) SCOPE=birdwing_sfn_tb/dut \
	  IDLE_VCD=$(POWER_DIR)/$(POWER_STAGE)/idle_window.vcd LOAD_VCD=$(POWER_DIR)/$(POWER_STAGE)/workload_window.vcd \
	  sta -no_init -exit scripts/power_ratio.tcl | tee $(POWER_DIR)/$(POWER_STAGE)/ratio.log
