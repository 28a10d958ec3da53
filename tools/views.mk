# Hand-off views of the routed block from laypnr's final database, included by the top Makefile
# after pnr.mk

VIEWS_DIR     ?= $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_ODB     := $(PNR_RESULTS)/6_final.odb
VIEWS_FINAL   := $(PNR_DIR)/final
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_RUN      = $(LAYPNR) -no_splash -threads $(VIEWS_THREADS) -exit

# Liberty of each corner, extraction rules and the capacitance factor of each corner's wires
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_MACROS   := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
VIEWS_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_LIBS_slow = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,$(VIEWS_MACROS),$(VIEWS_SRAM)/$(m)_slow_1p08V_125C.lib)
VIEWS_LIBS_fast = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(VIEWS_MACROS),$(VIEWS_SRAM)/$(m)_fast_1p32V_m55C.lib)
VIEWS_CAP_slow  = 1.12
VIEWS_CAP_fast  = 0.88

VIEWS_CORNERS := slow fast
VIEWS_MODES   := func shift
VIEWS_FILES    = $(TOP).gds $(TOP).v $(TOP).lef $(TOP)_pins.csv \
                 $(foreach c,$(VIEWS_CORNERS),$(TOP)_$(c).lib $(TOP)_$(c).spef) \
                 $(foreach m,$(VIEWS_MODES),$(foreach c,$(VIEWS_CORNERS),$(TOP)_$(m)_$(c).sdc)) $(TOP)_final.sdc

# Sign-off run of the same layout, whose parasitics and figures the stand-alone constraints are
# measured and checked with, and the names of its corners
VIEWS_SIGNOFF      ?= $(BUILD)/signoff/full
VIEWS_SIGNOFF_slow := slow_1p08V_125C
VIEWS_SIGNOFF_fast := fast_1p32V_m40C
VIEWS_HELPER       := /opt/signoff/sdc.tcl

.PHONY: views views-check

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@$(views_check)

views-check:
	@$(views_check)

# Copies
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_FINAL)/$(TOP).gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_FINAL)/$(TOP).v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_final.sdc: $(VIEWS_FINAL)/$(TOP).sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Pin order
$(VIEWS_DIR)/$(TOP)_pins.csv: $(VIEWS_FINAL)/$(TOP).def scripts/pin_order.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/pin_order.py $< $@

# Stand-alone constraints, one file per mode and corner. Each mode is read at each corner in a
# session of its own, which records the commands and measures the mean clock arrivals; the writer
# then puts that corner's numbers in.
$(VIEWS_SIGNOFF)/parasitics/%.spef:
	@echo "MISS no sign-off parasitics $@: run the sign-off of this layout first" \
	  "(make signoff, or signoff run $(CONFIG) --only timing --out $(VIEWS_SIGNOFF))"; exit 1

define views_arrivals
$(VIEWS_WORK)/%_$(1).arrivals: $(VIEWS_ODB) $(VIEWS_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_$(1)).spef constraints/%.sdc flow/views_sdc.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS='$(VIEWS_LIBS_$(1))' \
	  VIEWS_SPEF=$(abspath $(VIEWS_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_$(1)).spef) \
	  VIEWS_CONSTRAINTS=$$(abspath constraints/$$*.sdc) VIEWS_ARRIVAL_HELPER=$(VIEWS_HELPER) \
	  VIEWS_PLAN=$$(abspath $(VIEWS_WORK)/$$*_$(1).plan) VIEWS_ARRIVALS=$$(abspath $$@) \
	  $(VIEWS_RUN) flow/views_sdc.tcl > $(VIEWS_WORK)/$$*_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$$*_$(1).log; rm -f $$@; exit 1; }
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_arrivals,$(corner))))
.SECONDARY: $(foreach m,$(VIEWS_MODES),$(foreach c,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(m)_$(c).arrivals))

define views_sdc
$(VIEWS_DIR)/$(TOP)_%_$(1).sdc: constraints/%.sdc $(VIEWS_WORK)/%_$(1).arrivals scripts/write_views_sdc.tcl
	tclsh scripts/write_views_sdc.tcl $$< $(1) $(VIEWS_WORK)/$$*_$(1).plan $(VIEWS_WORK)/$$*_$(1).arrivals $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc,$(corner))))

# Abstract
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_ODB) flow/views_lef.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(abspath $@) \
	  $(VIEWS_RUN) flow/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/lef.log; rm -f $@; exit 1; }

# The model's constraints leave out the driving cell of the clock ports. write_timing_model would
# count it into every arc of the block, and the chip's own clock driver then counts it again.
$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v -E '^set_driving_cell .*(core_clk|cfg_clk|rx_clk)' $< > $@

# Each corner runs in a laypnr session of its own, because with both corners loaded the fast model
# would get the slow clock-to-output.
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_ODB) $(VIEWS_WORK)/func_model.sdc flow/views_lib.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_LIBS='$(VIEWS_LIBS_$*)' VIEWS_RULES=$(VIEWS_RULES) \
	  VIEWS_CAP_FACTOR=$(VIEWS_CAP_$*) VIEWS_SDC=$(abspath $(VIEWS_WORK)/func_model.sdc) \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(TOP)_$*.spef) VIEWS_LIB=$(abspath $(VIEWS_DIR)/$(TOP)_$*.lib) \
	  $(VIEWS_RUN) flow/views_lib.tcl > $(VIEWS_WORK)/$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$*.log; rm -f $(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef; exit 1; }

# One timing session of the check: $(call views_timing,MODE,CORNER,KIND,SDC), KIND views or committed
views_timing = VIEWS_LIBS='$(VIEWS_LIBS_$(2))' VIEWS_NETLIST=$$dir/$(TOP).v VIEWS_TOP=$(TOP) \
  VIEWS_SPEF=$(VIEWS_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_$(2)).spef VIEWS_SDC=$(4) \
  VIEWS_REPORT=$$dir/work/timing_$(1)_$(2)_$(3).tsv \
  $(VIEWS_RUN) flow/views_timing.tcl > $$dir/work/timing_$(1)_$(2)_$(3).log 2>&1 \
  || { echo "MISS timing of $(1) at $(2) with the $(3) constraints, see $$dir/work/timing_$(1)_$(2)_$(3).log"; status=1; };

views_timing_runs = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_timing,$(mode),$(corner),views,$$dir/$(TOP)_$(mode)_$(corner).sdc) $(call views_timing,$(mode),$(corner),committed,constraints/$(mode).sdc)))

# Self-check of the views in VIEWS_DIR. The port list comes from the routed netlist, one bit a line.
VIEWS_PORTS_NETLIST ?= $(VIEWS_FINAL)/$(TOP).v
define views_check
status=0; dir=$(VIEWS_DIR); mkdir -p $$dir/work; \
for file in $(VIEWS_FILES) work/func_model.sdc; do \
  [ -s $$dir/$$file ] || { echo "MISS $$dir/$$file is missing or empty"; status=1; }; \
done; \
awk '/^ *(input|output|inout) / { sub(/;.*/, ""); \
  if (match($$0, /\[[0-9]+:[0-9]+\]/)) { split(substr($$0, RSTART + 1, RLENGTH - 2), r, ":"); \
    for (i = r[2]; i <= r[1]; i++) print $$NF "[" i "]" } else print $$NF }' \
  $(VIEWS_PORTS_NETLIST) | sort > $$dir/work/ports.txt; \
ports=$$(wc -l < $$dir/work/ports.txt); \
[ $$ports -gt 0 ] || { echo "MISS no ports in $(VIEWS_PORTS_NETLIST)"; status=1; }; \
awk '/^  PIN / { print $$2 }' $$dir/$(TOP).lef 2>/dev/null | sort > $$dir/work/lef_pins.txt; \
missing=$$(comm -23 $$dir/work/ports.txt $$dir/work/lef_pins.txt | tr '\n' ' '); \
[ -z "$$missing" ] || { echo "MISS ports without a LEF pin: $$missing"; status=1; }; \
for supply in VDD:POWER VSS:GROUND; do \
  awk -v pin=$${supply%%:*} -v use=$${supply##*:} '$$0 == "  PIN " pin { p = 1 } p && $$1 == "USE" { found = ($$2 == use); exit } \
    END { exit !found }' $$dir/$(TOP).lef 2>/dev/null || { echo "MISS no $${supply##*:} pin $${supply%%:*} in the LEF"; status=1; }; \
done; \
echo "FIGURE lef_pins $$(wc -l < $$dir/work/lef_pins.txt) for $$ports ports"; \
for corner in $(VIEWS_CORNERS); do \
  lib=$$dir/$(TOP)_$$corner.lib; \
  grep -o '^ *pin("[^"]*")' $$lib 2>/dev/null | sed 's/.*pin("\(.*\)")/\1/' | sort > $$dir/work/lib_pins_$$corner.txt; \
  missing=$$(comm -23 $$dir/work/ports.txt $$dir/work/lib_pins_$$corner.txt | tr '\n' ' '); \
  [ -z "$$missing" ] || { echo "MISS ports without a pin in $$lib: $$missing"; status=1; }; \
  awk '/^ *pin\("core_clk"\)/ { p = 1 } p && /^ *clock *: *true/ { found = 1; exit } p && /^ *pin\(/ && !/core_clk/ { exit } \
    END { exit !found }' $$lib 2>/dev/null || { echo "MISS no clock pin core_clk in $$lib"; status=1; }; \
  arcs=$$(awk '/related_pin *: *"core_clk"/ { r = 1; next } /related_pin/ { r = 0 } r && /timing_type *: *rising_edge/ { n++ } \
    END { print n + 0 }' $$lib 2>/dev/null); \
  [ "$${arcs:-0}" -gt 0 ] || { echo "MISS no timing arc from core_clk in $$lib"; status=1; }; \
  echo "FIGURE $${corner}_lib_pins $$(wc -l < $$dir/work/lib_pins_$$corner.txt), core_clk arcs $$arcs"; \
done; \
python3 scripts/check_views_corners.py $$dir/$(TOP)_slow.lib $$dir/$(TOP)_fast.lib || status=1; \
grep -q -E '^set_driving_cell .*(core_clk|cfg_clk|rx_clk)' $$dir/work/func_model.sdc 2>/dev/null \
  && { echo "MISS the model constraints drive a clock port"; status=1; }; \
for corner in $(VIEWS_CORNERS); do \
  grep -q -x '\*DESIGN "$(TOP)"' $$dir/$(TOP)_$$corner.spef 2>/dev/null || { echo "MISS $(TOP)_$$corner.spef is of another design"; status=1; }; \
done; \
grep -q -x '\*C_UNIT $(VIEWS_CAP_slow) PF' $$dir/$(TOP)_slow.spef 2>/dev/null || { echo "MISS slow SPEF without its capacitance factor"; status=1; }; \
grep -q -x '\*C_UNIT $(VIEWS_CAP_fast) PF' $$dir/$(TOP)_fast.spef 2>/dev/null || { echo "MISS fast SPEF without its capacitance factor"; status=1; }; \
csv=$$dir/$(TOP)_pins.csv; \
head -1 $$csv 2>/dev/null | grep -q -x 'pin,direction,edge,order,layer,x_um,y_um,width_um,depth_um,lane,lane_west_um,lane_east_um' \
  || { echo "MISS $$csv without its header line"; status=1; }; \
tail -n +2 $$csv 2>/dev/null | cut -d, -f1 | sort > $$dir/work/csv_pins.txt; \
twice=$$(uniq -d $$dir/work/csv_pins.txt | tr '\n' ' '); \
[ -z "$$twice" ] || { echo "MISS ports with more than one row in $$csv: $$twice"; status=1; }; \
missing=$$(comm -23 $$dir/work/ports.txt $$dir/work/csv_pins.txt | tr '\n' ' '); \
[ -z "$$missing" ] || { echo "MISS ports without a row in $$csv: $$missing"; status=1; }; \
extra=$$(comm -13 $$dir/work/ports.txt $$dir/work/csv_pins.txt | tr '\n' ' '); \
[ -z "$$extra" ] || { echo "MISS rows of $$csv that are no port of the netlist: $$extra"; status=1; }; \
echo "FIGURE pin_rows $$(wc -l < $$dir/work/csv_pins.txt) for $$ports ports"; \
for file in $(foreach m,$(VIEWS_MODES),$(foreach c,$(VIEWS_CORNERS),$(TOP)_$(m)_$(c).sdc)); do \
  grep -q -E '^ *(source|proc) |reference_pin|at_mean_arrival' $$dir/$$file 2>/dev/null \
    && { echo "MISS $$file does not stand alone"; status=1; }; \
done; \
rm -f $$dir/work/timing_*.tsv; \
$(views_timing_runs) \
python3 scripts/check_views_sdc.py $(VIEWS_SIGNOFF) $(VIEWS_FINAL)/$(TOP).def $$dir/work $$dir/work/ports.txt \
  '$(VIEWS_MODES)' $(VIEWS_SIGNOFF_slow) $(VIEWS_SIGNOFF_fast) > $$dir/work/sdc_check.txt; \
result=$$?; grep -v '^RESULT' $$dir/work/sdc_check.txt; [ $$result -eq 0 ] || status=1; \
if [ $$status -eq 0 ]; then echo "RESULT PASS"; else echo "RESULT FAIL"; exit 1; fi
endef
