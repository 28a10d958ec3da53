# Birdwing-SFN layout flow settings (OpenROAD-flow-scripts, platform ihp-sg13g2)

export DESIGN_NAME     = birdwing_sfn
export DESIGN_NICKNAME = birdwing_sfn
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_TCL    := $(PROJECT_DIR)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/birdwing_sfn.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/func.sdc
# test_mode and scan_en stay free in the layout, so that shift paths get hold repair too
export LAYOUT_SCAN_FREE     = 1

# SRAM macros
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS       = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS        = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS  = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS  = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS   = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast

# Floorplan
export PRE_FLOORPLAN_TCL  = $(FLOW_TCL)/outline.tcl
export MAKE_TRACKS        = $(FLOW_TCL)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_TCL)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TCL)/scan_swap.tcl
export IO_CONSTRAINTS     = $(FLOW_TCL)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TCL)/macros.tcl
export MACRO_PLACE_HALO   = 10 10
export PDN_TCL            = $(FLOW_TCL)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Cells fill about a quarter of the free rows. A target density of 0.5 keeps each unit's logic
# together and leaves room for the repair buffers and the clock tree.
export PLACE_DENSITY         ?= 0.50
export POST_GLOBAL_PLACE_TCL  = $(FLOW_TCL)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_TCL)/place_checks.tcl

# Sign-off reads the slow corner with maximum RC, about 11% over the nominal wires that repair sees,
# and the router's extraction reads most nets quickly, a few percent off, so repair keeps 20% of each
# capacitance limit in hand. With 15% the first 2.0 layout left one net at 301 fF against 300.
export CAP_MARGIN             = 20

# Clock tree and repair
# Leaves drive 8 sinks at most, the Liberty fanout limit. The tree spends skew on timing unless
# -max_skew bounds it, and takes the SRAM clock pins early up to that bound. 0.4 ns leaves room for
# routing under the 0.6 ns limit of core_clk. The tree builder picks its own buffers: a tree of
# sg13g2_buf_2 and sg13g2_buf_4 took 0.67 mW less in idle but 2.85 ns of insertion delay on the
# restart RTL, over the limit of 2.7 ns (run 11).
export LAYOUT_SDC             = $(SDC_FILE)
export PRE_CTS_TCL            = $(FLOW_TCL)/cts_root.tcl
export CTS_ARGS               = -sink_clustering_size 8 -max_skew 0.4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_TCL)/cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

# Routing and fill
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/global_route.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
