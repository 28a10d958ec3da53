# Gate-level checks with the simulator (poppy) and eqcheck, included by the top Makefile after
# synth.mk and pnr.mk

POPPY   ?= poppy
EQCHECK ?= eqcheck

DFT_DIR     := $(BUILD)/dft
DFT_THREADS ?= 4
# Layout stage whose netlist scan-sim and four-state take
DFT_STAGE   ?= place

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_LEFS  := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
                $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
                $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Cell models are read from the kit at run time
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
GATE_SIM = $(POPPY) sim -nospecify --threads $(DFT_THREADS) --build-threads $(DFT_THREADS) --seed 1 $(KIT_MODELS)

SCAN_TABLE  := $(PNR_REPORTS)/scan_chains.tsv
SCAN_PROBES := $(foreach lane,0 1 2 3,--probe u_mib.lane_reset[$(lane)])

LAYOUT_STAGES := place cts route final
EQUIV_STAGES  := $(addprefix equiv-,$(LAYOUT_STAGES))

.PHONY: $(EQUIV_STAGES) scan-sim four-state dft-faults dft-equiv dft-scan dft-four-state

# Layout netlists
$(DFT_DIR)/%/$(TOP).v: $(PNR_DIR)/%/$(TOP).def scripts/def_netlist.tcl
	mkdir -p $(@D)
	NETLIST_LEFS="$(LAYOUT_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(LAYPNR) -exit scripts/def_netlist.tcl > $(@D)/netlist.log 2>&1 || { cat $(@D)/netlist.log; exit 1; }

# Equivalence of a layout netlist with the RTL, by the job of the synthesized netlist
$(EQUIV_STAGES): equiv-%: $(DFT_DIR)/%/$(TOP).v
	$(MAKE) --no-print-directory dft-equiv DFT_NETLIST=$< DFT_RUN=$(DFT_DIR)/equiv_$*

dft-equiv:
	rm -rf $(DFT_RUN)
	mkdir -p $(DFT_RUN)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(DFT_RUN)/in/ref.findings -o $(DFT_RUN)/in/ref.v $(RTL_FILES) > $(DFT_RUN)/ref.log 2>&1 \
	  || { cat $(DFT_RUN)/ref.log; exit 1; }
	python3 scripts/drop_port.py scan_out $(DFT_NETLIST) $(DFT_RUN)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(DFT_RUN)/in/hints
	sed 's|@KIT_REF@|$(KIT_REF)|g; s|@TOP@|$(TOP)|g' tools/equiv.yaml > $(DFT_RUN)/job.yaml
	cd $$(realpath $(DFT_RUN)) && { /usr/bin/time -f 'eqcheck took %e s' $(EQCHECK) --config job.yaml 2>&1 \
	  | tee equiv.log; status=$${PIPESTATUS[0]}; echo $$status > eqcheck.status; exit $$status; }

# Scan shift through every chain of the layout netlist
scan-sim: $(DFT_DIR)/$(DFT_STAGE)/$(TOP).v
	$(MAKE) --no-print-directory dft-scan DFT_NETLIST=$< DFT_RUN=$(DFT_DIR)/scan_$(DFT_STAGE)

dft-scan: $(SCAN_TABLE) tests/cases/scan_shift_tb.sv scripts/scan_chains.py
	rm -rf $(DFT_RUN)
	mkdir -p $(DFT_RUN)
	python3 scripts/scan_chains.py $(SCAN_TABLE) $(DFT_RUN)/scan_chains.svh --netlist $(DFT_NETLIST) $(SCAN_PROBES)
	set -o pipefail; /usr/bin/time -f 'scan shift took %e s' $(GATE_SIM) -I$(DFT_RUN) $(DFT_NETLIST) \
	  tests/cases/scan_shift_tb.sv --top scan_shift_tb 2>&1 | tee $(DFT_RUN)/scan.log
	grep -q '^scan shift PASS' $(DFT_RUN)/scan.log

# Outputs known after reset, and reset pins still in shift: synthesized and layout netlist
four-state: $(SYNTH_NETLIST) $(DFT_DIR)/$(DFT_STAGE)/$(TOP).v
	$(MAKE) --no-print-directory dft-four-state DFT_NETLIST=$(SYNTH_NETLIST) DFT_RUN=$(DFT_DIR)/four_state_synth
	$(MAKE) --no-print-directory dft-four-state DFT_NETLIST=$(DFT_DIR)/$(DFT_STAGE)/$(TOP).v \
	  DFT_RUN=$(DFT_DIR)/four_state_$(DFT_STAGE)

dft-four-state: tests/cases/four_state_tb.sv tb/sfn_axil_master.sv
	rm -rf $(DFT_RUN)
	mkdir -p $(DFT_RUN)
	set -o pipefail; pins=$$(grep -o -E '\.(RESET_B|SET_B)\(' $(DFT_NETLIST) | wc -l); \
	  /usr/bin/time -f 'four-state took %e s' $(GATE_SIM) $(DFT_NETLIST) tb/sfn_axil_master.sv \
	  tests/cases/four_state_tb.sv --top four_state_tb +reset_pins=$$pins 2>&1 | tee $(DFT_RUN)/four_state.log
	grep -q '^four-state PASS' $(DFT_RUN)/four_state.log

# Each check on a netlist with one fault must fail, and for the reason that the fault gives.
# eqcheck's exit 1 (not equivalent) and 2 (no answer) are failures; 3 and up mean that it refused
# the input, which shows nothing.
FAULT_DIR := $(DFT_DIR)/faults
LAYOUT_NETLIST := $(DFT_DIR)/$(DFT_STAGE)/$(TOP).v
dft-faults: $(SYNTH_NETLIST) $(LAYOUT_NETLIST)
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	python3 scripts/netlist_fault.py $(LAYOUT_NETLIST) $(FAULT_DIR)/swapped.v \
	  swap 'u_mib.retry_timeout[0]' 'u_mib.retry_timeout[1]' D
	-$(MAKE) --no-print-directory dft-equiv DFT_NETLIST=$(FAULT_DIR)/swapped.v DFT_RUN=$(FAULT_DIR)/equiv
	grep -q -x '[12]' $(FAULT_DIR)/equiv/eqcheck.status
	python3 scripts/netlist_fault.py $(LAYOUT_NETLIST) $(FAULT_DIR)/cut.v pin 'u_mib.lane_reset[0]' SCD "1'b0"
	! $(MAKE) --no-print-directory dft-scan DFT_NETLIST=$(FAULT_DIR)/cut.v DFT_RUN=$(FAULT_DIR)/scan_cut
	grep -q 'scan shift FAIL' $(FAULT_DIR)/scan_cut/scan.log
	python3 scripts/netlist_fault.py $(LAYOUT_NETLIST) $(FAULT_DIR)/lock.v \
	  pin 'g_lane[0].u_rx.aligned' RESET_B rx_lock0
	! $(MAKE) --no-print-directory dft-scan DFT_NETLIST=$(FAULT_DIR)/lock.v DFT_RUN=$(FAULT_DIR)/scan_lock
	grep -q 'scan shift FAIL' $(FAULT_DIR)/scan_lock/scan.log
	! $(MAKE) --no-print-directory dft-four-state DFT_NETLIST=$(FAULT_DIR)/lock.v DFT_RUN=$(FAULT_DIR)/four_state_lock
	grep -q 'reset pins changed' $(FAULT_DIR)/four_state_lock/four_state.log
	python3 scripts/netlist_fault.py $(SYNTH_NETLIST) $(FAULT_DIR)/bvalid.v \
	  pin 'u_mib.s_axil_bvalid' RESET_B "1'b1"
	! $(MAKE) --no-print-directory dft-four-state DFT_NETLIST=$(FAULT_DIR)/bvalid.v DFT_RUN=$(FAULT_DIR)/four_state_bvalid
	grep -q 's_axil_bvalid unknown' $(FAULT_DIR)/four_state_bvalid/four_state.log
	@echo "Every check failed on its faulty netlist."

# Unit bench of one link's receive path (tb/lane_link_tb.sv), two-state, with the units' own
# assertions on. It passes when BENCH PASS is its last bench line and more than
# LANE_BENCH_MIN_CASES compensations fell due in a cycle in which the leading lane consumed its SKIP.
# LANE_BENCH_RTL_DIR takes the units from another copy.
LANE_BENCH_DIR       ?= $(BUILD)/lane_bench
LANE_BENCH_RTL_DIR   ?= rtl
LANE_BENCH_UNITS     := sfn_pkg sync_2ff reset_sync clock_gate lane_rx lane_ctrl multilane
LANE_BENCH_THREADS   ?= 4
LANE_BENCH_TIMEOUT   := 120
LANE_BENCH_MIN_CASES := 80

.PHONY: lane-bench lane-bench-mutant

lane-bench:
	@rm -rf $(LANE_BENCH_DIR); mkdir -p $(LANE_BENCH_DIR)
	@$(POPPY) verilate --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(LANE_BENCH_THREADS) --Mdir $(LANE_BENCH_DIR)/obj --top-module lane_link_tb -o bench \
	  tests/cases/latency_cells.sv $(foreach unit,$(LANE_BENCH_UNITS),$(LANE_BENCH_RTL_DIR)/$(unit).sv) \
	  tb/lane_link_tb.sv > $(LANE_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(LANE_BENCH_DIR)/build.log; echo "RESULT FAIL"; exit 1; }
	@log=$(LANE_BENCH_DIR)/run.log; status=0; \
	timeout $(LANE_BENCH_TIMEOUT) $(LANE_BENCH_DIR)/obj/bench +verilator+seed+1 > $$log 2>&1 \
	  || { echo "the bench exited with $$? (124 is the time-out of $(LANE_BENCH_TIMEOUT) s)"; status=1; }; \
	grep -E '^config|ERROR' $$log | head -30; \
	grep -E '^FIGURE' $$log; \
	[ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] || status=1; \
	cases=$$(awk '/^FIGURE lane_skip_cases / { print $$3 }' $$log); \
	[ -n "$$cases" ] && [ "$$cases" -gt $(LANE_BENCH_MIN_CASES) ] \
	  || { echo "MISS $${cases:-no} directed cases, more than $(LANE_BENCH_MIN_CASES) needed"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "RESULT PASS"; else echo "RESULT FAIL"; exit 1; fi

# The bench must end with BENCH FAIL on a copy of the units with each deliberate fault of
# tests/cases: a compensation order named in a cycle in which a lane consumes a SKIP, and every
# order carried out by lane 0 alone.
LANE_BENCH_FAULT_DIR := $(BUILD)/lane_bench_faults
LANE_BENCH_FAULTS    := multilane_order_in_skip multilane_order_one_lane

lane-bench-mutant:
	@status=0; rm -rf $(LANE_BENCH_FAULT_DIR); \
	for fault in $(LANE_BENCH_FAULTS); do \
	  copy=$(LANE_BENCH_FAULT_DIR)/$$fault; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	  patch -s -p1 -d $$copy < tests/cases/$$fault.patch \
	    || { echo "$$fault: the patch does not apply"; status=1; continue; }; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-bench LANE_BENCH_DIR=$$copy/run \
	    LANE_BENCH_RTL_DIR=$$copy/rtl > $$copy/make.log 2>&1; then \
	    echo "$$fault: the bench passed"; status=1; \
	  elif grep -q -x 'BENCH FAIL' $$copy/run/run.log; then \
	    echo "$$fault: BENCH FAIL, first error: $$(grep -m 1 ERROR $$copy/run/run.log)"; \
	  else \
	    echo "$$fault: the bench failed without BENCH FAIL"; tail -5 $$copy/make.log; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "RESULT PASS"; else echo "RESULT FAIL"; exit 1; fi
