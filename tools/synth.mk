# Synthesis (gatesyn) and equivalence (eqcheck), included by the top Makefile

TOP   ?= birdwing_sfn
BUILD ?= build

PDK_ROOT ?= /opt/pdk
KIT_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR     := $(SYNTH_DIR)/equiv

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) design.json constraints/func.sdc tools/synth.tcl \
                  scripts/gate_test_enable.py scripts/cell_counts.py
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	mkdir -p $(SYNTH_DIR)
	set -o pipefail; PDK_ROOT=$(PDK_ROOT) gatesyn --run-record $(SYNTH_DIR)/run.json \
	  tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 scripts/gate_test_enable.py $(SYNTH_DIR)/gates.v $@.tmp
	set -o pipefail; python3 scripts/cell_counts.py $@.tmp $(SYNTH_LIBS) | tee $(SYNTH_DIR)/units.txt
	mv $@.tmp $@

# eqcheck refuses a path through a link and inputs in its working folder, so the job runs in the
# real folder with its inputs one level below.
equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 scripts/drop_port.py scan_out $(SYNTH_NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed 's|@KIT_REF@|$(KIT_REF)|g; s|@TOP@|$(TOP)|g' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	set -o pipefail; cd $$(realpath $(EQUIV_DIR)) && /usr/bin/time -f 'eqcheck took %e s' \
	  eqcheck --config job.yaml 2>&1 | tee equiv.log
