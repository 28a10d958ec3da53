# Measurements of the routed design that sign-off does not make, included by the top Makefile
# after sim.mk. The lane latency on the RTL runs the sign-off bench in the simulator's two-state mode
# (poppy verilate), because its four-state run stops at time zero on the far node's unknown lane
# words. The same bench around the routed netlist runs in four states from X.

MEASURE_DIR     := $(BUILD)/measure
MEASURE_THREADS ?= 4
MEASURE_LAYOUT  ?= $(PNR_DIR)/final
MEASURE_RUN     := $(MEASURE_DIR)/final
MEASURE_ENV      = MEASURE_DEF=$(MEASURE_RUN)/$(TOP).def MEASURE_SDC=$(MEASURE_RUN)/$(TOP).sdc MEASURE_SPEF_DIR=$(MEASURE_RUN)
MEASURE_STA      = openroad -no_splash -threads $(MEASURE_THREADS) -exit

.PHONY: measure measure-gray measure-clocks measure-forwarded measure-utilization latency latency-build \
        latency-netlist measure-faults vc-bench exceptions exceptions-faults

measure: measure-gray measure-clocks measure-forwarded measure-utilization latency latency-netlist

# Layout copy and its corner parasitics, so that a new layout cannot change under a run
$(MEASURE_RUN)/slow.spef: $(MEASURE_LAYOUT)/$(TOP).def $(MEASURE_LAYOUT)/$(TOP).sdc $(MEASURE_LAYOUT)/$(TOP).v \
                          scripts/extract_corners.tcl
	rm -rf $(MEASURE_RUN)
	mkdir -p $(MEASURE_RUN)
	cp $(MEASURE_LAYOUT)/$(TOP).def $(MEASURE_LAYOUT)/$(TOP).sdc $(MEASURE_LAYOUT)/$(TOP).v $(MEASURE_RUN)/
	MEASURE_DEF=$(MEASURE_RUN)/$(TOP).def MEASURE_SPEF_DIR=$(MEASURE_RUN) \
	  $(MEASURE_STA) scripts/extract_corners.tcl > $(MEASURE_RUN)/extract.log 2>&1 \
	  || { tail -20 $(MEASURE_RUN)/extract.log; exit 1; }

measure-gray: $(MEASURE_RUN)/slow.spef
	set -o pipefail; $(MEASURE_ENV) $(MEASURE_STA) scripts/gray_spread.tcl 2>&1 \
	  | tee $(MEASURE_RUN)/gray.log | grep -E '^(bit|FIGURE|MISS|ERROR|RESULT)'

measure-clocks: $(MEASURE_RUN)/slow.spef
	set -o pipefail; $(MEASURE_ENV) $(MEASURE_STA) scripts/clock_report.tcl 2>&1 \
	  | tee $(MEASURE_RUN)/clocks.log | grep -E '^(clock|core_clk|cfg_clk|rx_clk|FIGURE|MISS|ERROR|RESULT)'

# Forwarded clocks against their data, one corner per session. The flow's SDC names the slow library
# in its driving cells, which a fast session does not load, so the copy drops the name and each
# corner takes its own cell, as at sign-off.
$(MEASURE_RUN)/corner.sdc: $(MEASURE_RUN)/slow.spef
	sed -E 's/ -library [^ ]+//' $(MEASURE_RUN)/$(TOP).sdc > $@

measure-forwarded: $(MEASURE_RUN)/corner.sdc
	@status=0; for corner in slow fast; do \
	  MEASURE_CORNERS=$$corner MEASURE_DEF=$(MEASURE_RUN)/$(TOP).def MEASURE_SDC=$< MEASURE_SPEF_DIR=$(MEASURE_RUN) \
	    $(MEASURE_STA) scripts/forwarded_clocks.tcl > $(MEASURE_RUN)/forwarded_$$corner.log 2>&1 || status=1; \
	  grep -E '^(lane|[0-3] |FIGURE|MISS|ERROR)' $(MEASURE_RUN)/forwarded_$$corner.log; \
	  grep -q -x 'RESULT PASS' $(MEASURE_RUN)/forwarded_$$corner.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "RESULT PASS"; else echo "RESULT FAIL"; exit 1; fi

measure-utilization: $(MEASURE_RUN)/slow.spef
	set -o pipefail; MEASURE_DEF=$(MEASURE_RUN)/$(TOP).def $(MEASURE_STA) scripts/utilization.tcl 2>&1 \
	  | tee $(MEASURE_RUN)/utilization.log | grep -E '^(FIGURE|MISS|ERROR|RESULT)'

# Lane-to-core latency: both far-node periods, lane phases swept
LATENCY_DIR     ?= $(MEASURE_DIR)/latency
LATENCY_RTL     ?= $(RTL_FILES)
LATENCY_PERIODS := 9.999 10.001
LATENCY_PHASES  := 0.5 2.5 4.5 6.5 8.5
LATENCY_STEPS   := 0.0 1.3 5.0
BENCH_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LATENCY_MODELS  := tests/cases/latency_cells.sv \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

latency-build:
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(MEASURE_THREADS) --Mdir $(LATENCY_DIR)/obj \
	  --top-module latency_probe_tb -o probe $(LATENCY_MODELS) $(LATENCY_RTL) $(BENCH_FILES) \
	  tests/cases/latency_probe_tb.sv > $(LATENCY_DIR)/build.log 2>&1 || { tail -20 $(LATENCY_DIR)/build.log; exit 1; }

# A run counts only with the bench passed and both probes passed:
# $(call latency_sweep,DIR,COMMAND,FIGURE), COMMAND running one probe with the plusargs that follow
define latency_sweep
status=0; runs=0; \
for period in $(LATENCY_PERIODS); do for phase in $(LATENCY_PHASES); do for step in $(LATENCY_STEPS); do \
  log=$(1)/run_$${period}_$${phase}_$${step}.log; runs=$$((runs + 1)); \
  timeout 600 $(2) +test=workload +far_period_ns=$$period \
    +phase_ns=$$phase +phase_step_ns=$$step > $$log 2>&1 || status=1; \
  grep -q '^BENCH PASS' $$log && [ $$(grep -c '^latency probe PASS' $$log) -eq 2 ] || status=1; \
  printf '%s %s %s %s\n' $$period $$phase $$step "$$(grep -h -E '^FIGURE lane_to_word_(cycles|ns)' $$log | tr '\n' ' ')"; \
done; done; done; \
cycles=$$(cat $(1)/run_*.log | awk '/^FIGURE lane_to_word_cycles/ { if ($$3 > worst) worst = $$3; n++ } END { if (n) print worst }'); \
ns=$$(cat $(1)/run_*.log | awk '/^FIGURE lane_to_word_ns/ { if ($$3 > worst) worst = $$3; n++ } END { if (n) print worst }'); \
count=$$(grep -h -c '^FIGURE lane_to_word_cycles' $(1)/run_*.log | awk '{ n += $$1 } END { print n + 0 }'); \
[ "$$count" -eq $$((2 * runs)) ] || status=1; \
echo "FIGURE $(3)_runs $$runs"; \
echo "FIGURE $(3)_cycles_max $${cycles:-none}"; \
echo "FIGURE $(3)_ns_max $${ns:-none}"; \
if [ $$status -eq 0 ]; then echo "RESULT PASS"; else echo "RESULT FAIL"; exit 1; fi
endef

latency: latency-build
	@$(call latency_sweep,$(LATENCY_DIR),$(LATENCY_DIR)/obj/probe +verilator+seed+1,lane_to_word)

# The same probe on the routed netlist with the kit's cell models, in four states from X. The taps
# are the Q pins of the aligned-word flops, since the netlist is flat.
LATENCY_NETLIST_DIR ?= $(MEASURE_DIR)/latency_netlist
LATENCY_NETLIST     ?= $(MEASURE_RUN)/$(TOP).v
LATENCY_GATE_SIM     = $(POPPY) sim -nospecify --threads $(MEASURE_THREADS) --build-threads $(MEASURE_THREADS) --seed 1 \
                       $(KIT_MODELS) $(LATENCY_NETLIST) $(BENCH_FILES) -DLATENCY_NETLIST -I$(LATENCY_NETLIST_DIR) \
                       tests/cases/latency_probe_tb.sv --top latency_probe_tb

latency-netlist: $(LATENCY_NETLIST) scripts/latency_taps.py
	@rm -rf $(LATENCY_NETLIST_DIR); mkdir -p $(LATENCY_NETLIST_DIR)
	@python3 scripts/latency_taps.py $(LATENCY_NETLIST) $(LATENCY_NETLIST_DIR)/latency_taps.svh
	@$(call latency_sweep,$(LATENCY_NETLIST_DIR),$(LATENCY_GATE_SIM),netlist_lane_to_word)

# The copy is made with the parasitics; a copy from before the netlist was copied too is made again.
$(MEASURE_RUN)/$(TOP).v: $(MEASURE_RUN)/slow.spef
	@test -s $@ || { echo "MISS no $@ in the layout copy: remove $(MEASURE_RUN) and run again"; exit 1; }

# Each measurement on an input with one fault must fail, and for the reason that the fault gives:
# lane 1's write pointer bit 2 routed far out of its way at the slow corner, no parasitics for
# the clock report, tx_clk2 routed far out of its way at the fast corner, a DEF cut short, six more
# rx_clk stages in front of every lane receiver, and bit 3 of link 0's aligned word held at 0 in
# the routed netlist.
FAULT_RUN := $(MEASURE_DIR)/faults
measure-faults: $(MEASURE_RUN)/corner.sdc
	rm -rf $(FAULT_RUN)
	mkdir -p $(FAULT_RUN)/gray $(FAULT_RUN)/nospef
	cp $(MEASURE_RUN)/$(TOP).def $(MEASURE_RUN)/$(TOP).sdc $(MEASURE_RUN)/fast.spef $(FAULT_RUN)/gray/
	python3 scripts/spef_fault.py $(MEASURE_RUN)/slow.spef $(FAULT_RUN)/gray/slow.spef 'g_lane[1].u_rx.write_gray[2]' 20000
	! MEASURE_DEF=$(FAULT_RUN)/gray/$(TOP).def MEASURE_SDC=$(FAULT_RUN)/gray/$(TOP).sdc MEASURE_SPEF_DIR=$(FAULT_RUN)/gray \
	  $(MEASURE_STA) scripts/gray_spread.tcl > $(FAULT_RUN)/gray.log 2>&1
	grep -E '^MISS write_gray_lane1_slow: spread' $(FAULT_RUN)/gray.log
	grep -x 'RESULT FAIL' $(FAULT_RUN)/gray.log
	! MEASURE_DEF=$(MEASURE_RUN)/$(TOP).def MEASURE_SDC=$(MEASURE_RUN)/$(TOP).sdc MEASURE_SPEF_DIR=$(FAULT_RUN)/nospef \
	  $(MEASURE_STA) scripts/clock_report.tcl > $(FAULT_RUN)/clocks.log 2>&1
	grep -E '^ERROR cannot read .*slow.spef' $(FAULT_RUN)/clocks.log
	grep -x 'RESULT FAIL' $(FAULT_RUN)/clocks.log
	mkdir -p $(FAULT_RUN)/forwarded
	cp $(MEASURE_RUN)/$(TOP).def $(MEASURE_RUN)/corner.sdc $(FAULT_RUN)/forwarded/
	python3 scripts/spef_fault.py $(MEASURE_RUN)/fast.spef $(FAULT_RUN)/forwarded/fast.spef tx_clk2 200
	! MEASURE_CORNERS=fast MEASURE_DEF=$(FAULT_RUN)/forwarded/$(TOP).def MEASURE_SDC=$(FAULT_RUN)/forwarded/corner.sdc \
	  MEASURE_SPEF_DIR=$(FAULT_RUN)/forwarded $(MEASURE_STA) scripts/forwarded_clocks.tcl > $(FAULT_RUN)/forwarded.log 2>&1
	grep -E '^MISS lane 2 at fast: hold' $(FAULT_RUN)/forwarded.log
	grep -x 'RESULT FAIL' $(FAULT_RUN)/forwarded.log
	head -c 20000000 $(MEASURE_RUN)/$(TOP).def > $(FAULT_RUN)/cut.def
	! MEASURE_DEF=$(FAULT_RUN)/cut.def $(MEASURE_STA) scripts/utilization.tcl > $(FAULT_RUN)/utilization.log 2>&1
	! grep -q '^RESULT PASS' $(FAULT_RUN)/utilization.log
	python3 scripts/latency_fault.py rtl/$(TOP).sv $(FAULT_RUN)/$(TOP).sv 6
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) latency \
	  LATENCY_DIR=$(FAULT_RUN)/latency LATENCY_RTL="$(filter-out rtl/$(TOP).sv,$(LATENCY_RTL)) $(FAULT_RUN)/$(TOP).sv" \
	  > $(FAULT_RUN)/latency.log 2>&1
	grep -q -E 'took 1[3-9] core cycles' $(FAULT_RUN)/latency/run_*.log
	grep -x 'RESULT FAIL' $(FAULT_RUN)/latency.log
	python3 scripts/netlist_fault.py $(MEASURE_RUN)/$(TOP).v $(FAULT_RUN)/netlist.v \
	  pin 'g_link[0].u_multilane.rx_data[3]' D "1'b0"
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) latency-netlist \
	  LATENCY_NETLIST=$(FAULT_RUN)/netlist.v LATENCY_NETLIST_DIR=$(FAULT_RUN)/latency_netlist \
	  LATENCY_PERIODS=9.999 LATENCY_PHASES=0.5 LATENCY_STEPS=1.3 > $(FAULT_RUN)/latency_netlist.log 2>&1
	grep -q 'link 0 lane [01]: aligned word .* was not seen at the port' $(FAULT_RUN)/latency_netlist/run_*.log
	grep -x 'RESULT FAIL' $(FAULT_RUN)/latency_netlist.log
	@echo "Every measurement failed on its faulty input."

# Throughput at every NUM_VC that the architects accept, outside sign-off: the bench around the design
# at NUM_VC = 2, 4 and 8, one VC alone (single_vc), the switch from VC 0 to VC 1 once VC 0's shared
# credit has come back (vc_switch), and the same switch with return words spoilt on one link
# (vc_switch_lost_return). A run passes when BENCH PASS is its last bench line and it printed every
# figure named for it below; every run is made and the target fails if any failed.
VC_BENCH_DIR     ?= $(MEASURE_DIR)/vc_bench
VC_BENCH_VALUES  := 2 4 8
VC_BENCH_TESTS   ?= single_vc vc_switch vc_switch_lost_return
VC_BENCH_TB      ?= tb/birdwing_sfn_vc_tb.sv
VC_BENCH_TIMEOUT := 120

vc-bench:
	@status=0; rm -rf $(VC_BENCH_DIR); mkdir -p $(VC_BENCH_DIR); \
	for n in $(VC_BENCH_VALUES); do \
	  poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(MEASURE_THREADS) --Mdir $(VC_BENCH_DIR)/obj_$$n -GNUM_VC=$$n \
	    --top-module birdwing_sfn_vc_tb -o bench $(LATENCY_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    $(VC_BENCH_TB) > $(VC_BENCH_DIR)/build_$$n.log 2>&1 \
	    || { tail -20 $(VC_BENCH_DIR)/build_$$n.log; echo "NUM_VC=$$n build FAIL"; status=1; continue; }; \
	  for t in $(VC_BENCH_TESTS); do \
	    case $$t in \
	      single_vc)              figures="tx_words_per_72_num_vc_$$n rx_words_per_72_num_vc_$$n refused_within_credit retry_timeouts rx_overflow" ;; \
	      vc_switch)              figures="tx_words_per_72_vc_switch rx_words_per_72_vc_switch tx_return_cycles_vc_switch rx_return_cycles_vc_switch refused_within_credit retry_timeouts rx_overflow" ;; \
	      vc_switch_lost_return)  figures="tx_words_per_72_lost_return rx_words_per_72_lost_return tx_return_cycles_lost_return rx_return_cycles_lost_return refused_within_credit retry_timeouts rx_overflow" ;; \
	      mixed)                  figures="mixed_tx_words_per_72_num_vc_$$n mixed_rx_words_per_72_num_vc_$$n refused_within_credit retry_timeouts rx_overflow" ;; \
	      short_frames)           figures="short_frames_rx_words_per_72 short_frames_busy_vc_rx_words_per_72 short_frames_lost_word_rx_words_per_72 short_frames_lost_word_busy_vc_rx_words_per_72 refused_within_credit retry_timeouts rx_overflow" ;; \
	      short_frames_lost_word) figures="short_frames_lost_word_rx_words_per_72 short_frames_lost_word_busy_vc_rx_words_per_72 refused_within_credit retry_timeouts rx_overflow" ;; \
	      contention)             figures="refused_within_credit retry_timeouts rx_overflow" ;; \
	      lane_livelock)          figures="lane_livelock_rounds lane_livelock_stuck_rounds lane_livelock_up_cycles_max refused_within_credit retry_timeouts rx_overflow" ;; \
	      fill_level)             figures="fill_level_rounds fill_level_failed_rounds fill_level_difference_max refused_within_credit retry_timeouts rx_overflow" ;; \
	      open_order)             figures="open_order_return_fill_lane0 open_order_return_fill_lane1 open_order_up_cycles open_order_link0_frames refused_within_credit retry_timeouts rx_overflow" ;; \
	      lock_drop)              figures="lock_drop_rounds lock_drop_eb_overflow_rounds refused_within_credit retry_timeouts rx_overflow" ;; \
	      code_error_once)        figures="code_error_once_words code_error_once_count_max refused_within_credit retry_timeouts rx_overflow" ;; \
	      spliced_words)          figures="spliced_words_slips spliced_words_harness_steps spliced_words_credit_excess refused_within_credit retry_timeouts rx_overflow" ;; \
	      spliced_returns)        figures="spliced_returns_slips spliced_returns_returns spliced_returns_promise_excess spliced_returns_wait_max refused_within_credit retry_timeouts rx_overflow" ;; \
	      spliced_lone)           figures="spliced_lone_slips spliced_lone_rounds_link_up spliced_lone_credit_excess refused_within_credit retry_timeouts rx_overflow" ;; \
	      spliced_refresh)        figures="spliced_refresh_slips spliced_refresh_rounds_spliced spliced_refresh_credit_excess spliced_refresh_beyond_grant refused_within_credit retry_timeouts rx_overflow" ;; \
	      spliced_offset)         figures="spliced_offset_slips spliced_offset_rounds_set_up spliced_offset_lone_rounds_set_up spliced_offset_credit_excess spliced_offset_beyond_grant refused_within_credit retry_timeouts rx_overflow" ;; \
	      spliced_refresh_returns) figures="spliced_refresh_returns_slips spliced_refresh_returns_rounds_spliced spliced_refresh_returns_returned refused_within_credit retry_timeouts rx_overflow" ;; \
	      short_retry)            figures="short_retry_0_delivery_cycles short_retry_1_delivery_cycles short_retry_2_delivery_cycles short_retry_3_delivery_cycles refused_within_credit retry_timeouts rx_overflow" ;; \
	      sent_counts)            figures="sent_counts_rounds sent_counts_link0_nacks_sent sent_counts_link0_frames_sent sent_counts_link1_nacks_sent sent_counts_link1_frames_sent refused_within_credit retry_timeouts rx_overflow" ;; \
	      half_link)              figures="half_link_tx_words_per_72_min refused_within_credit retry_timeouts rx_overflow" ;; \
	      half_swapped)           figures="half_swapped_vouches_paired_percent half_swapped_counts_before_align half_swapped_grant_past_last_count half_swapped_tx_words_per_72_min half_swapped_credit_excess half_swapped_beyond_grant refused_within_credit retry_timeouts rx_overflow" ;; \
	      *)                      figures="no_figures_listed_for_$$t" ;; \
	    esac; \
	    log=$(VC_BENCH_DIR)/run_$${n}_$$t.log; \
	    timeout $(VC_BENCH_TIMEOUT) $(VC_BENCH_DIR)/obj_$$n/bench +verilator+seed+1 +test=$$t > $$log 2>&1; \
	    result=PASS; \
	    [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] || result=FAIL; \
	    for f in $$figures; do grep -q "^FIGURE $$f " $$log || { result=FAIL; echo "NUM_VC=$$n $$t: no figure $$f"; }; done; \
	    [ $$result = PASS ] || status=1; \
	    echo "NUM_VC=$$n $$t $$result $$(grep -h '^FIGURE' $$log | grep -v '^FIGURE cycles' | tr '\n' ' ')"; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "RESULT PASS"; else echo "RESULT FAIL"; exit 1; fi

# Timing exceptions of every mode, each with the endpoints that it covers, on the routed layout with
# the sign-off run's own parasitics, and their total against the sign-off figure. The layout flow's
# LAYOUT_SCAN_FREE is cleared, so that each mode is read as sign-off reads it.
EXCEPTIONS_DIR     ?= $(MEASURE_DIR)/exceptions
EXCEPTIONS_LAYOUT  ?= $(MEASURE_LAYOUT)
EXCEPTIONS_SIGNOFF ?= $(BUILD)/signoff/full
EXCEPTIONS_SDC_DIR ?= constraints
EXCEPTIONS_MODES   := func shift

# $(call exception_runs,DIR,SDC FOLDER,SIGN-OFF FOLDER), every mode's log and the table in DIR
define exception_runs
rm -rf $(1); mkdir -p $(1)/parasitics; \
ln -s $(abspath $(3))/parasitics/slow_1p08V_125C.spef $(1)/parasitics/slow.spef; \
ln -s $(abspath $(3))/parasitics/fast_1p32V_m40C.spef $(1)/parasitics/fast.spef; \
status=0; \
for mode in $(EXCEPTIONS_MODES); do \
  env -u LAYOUT_SCAN_FREE MEASURE_DEF=$(EXCEPTIONS_LAYOUT)/$(TOP).def MEASURE_SDC=$(2)/$$mode.sdc \
    MEASURE_SPEF_DIR=$(1)/parasitics $(MEASURE_STA) scripts/exception_table.tcl > $(1)/$$mode.log 2>&1 || status=1; \
done; \
python3 scripts/exception_table.py --report $(3)/report.json --out $(1)/table.rst \
  $(foreach mode,$(EXCEPTIONS_MODES),$(1)/$(mode).log) || status=1; \
exit $$status
endef

exceptions:
	@$(call exception_runs,$(EXCEPTIONS_DIR),$(EXCEPTIONS_SDC_DIR),$(EXCEPTIONS_SIGNOFF))

# The table must fail on an exception that matches nothing (configuration words straight into lane 0,
# which no path takes) and on a missing fast-corner SPEF.
EXCEPTIONS_FAULT_RUN := $(MEASURE_DIR)/exception_faults
exceptions-faults:
	rm -rf $(EXCEPTIONS_FAULT_RUN)
	mkdir -p $(EXCEPTIONS_FAULT_RUN)/unmatched $(EXCEPTIONS_FAULT_RUN)/nospef/signoff/parasitics
	{ cat $(EXCEPTIONS_SDC_DIR)/func.sdc; echo; \
	  echo '# Configuration words into lane 0, held to the bound of every crossing'; \
	  echo 'set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks rx_clk0]'; \
	} > $(EXCEPTIONS_FAULT_RUN)/unmatched/func.sdc
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) exceptions \
	  EXCEPTIONS_DIR=$(EXCEPTIONS_FAULT_RUN)/unmatched/run EXCEPTIONS_SDC_DIR=$(EXCEPTIONS_FAULT_RUN)/unmatched \
	  EXCEPTIONS_MODES=func > $(EXCEPTIONS_FAULT_RUN)/unmatched.log 2>&1
	grep -E '^MISS func line 12[0-9]: set_max_delay .* covers no endpoint' $(EXCEPTIONS_FAULT_RUN)/unmatched/run/func.log
	grep -x 'RESULT FAIL' $(EXCEPTIONS_FAULT_RUN)/unmatched.log
	ln -s $(abspath $(EXCEPTIONS_SIGNOFF))/report.json $(EXCEPTIONS_FAULT_RUN)/nospef/signoff/
	ln -s $(abspath $(EXCEPTIONS_SIGNOFF))/parasitics/slow_1p08V_125C.spef $(EXCEPTIONS_FAULT_RUN)/nospef/signoff/parasitics/
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) exceptions \
	  EXCEPTIONS_DIR=$(EXCEPTIONS_FAULT_RUN)/nospef/run EXCEPTIONS_SIGNOFF=$(EXCEPTIONS_FAULT_RUN)/nospef/signoff \
	  EXCEPTIONS_MODES=func > $(EXCEPTIONS_FAULT_RUN)/nospef.log 2>&1
	grep -E '^ERROR cannot read .*fast.spef' $(EXCEPTIONS_FAULT_RUN)/nospef/run/func.log
	grep -x 'RESULT FAIL' $(EXCEPTIONS_FAULT_RUN)/nospef.log
	@echo "The exception table failed on both faulty inputs."
