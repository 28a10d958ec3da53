# Birdwing-SFN build
#
# make synth          synthesized netlist (build/synth)
# make (pnr-final)    the routed, filled layout and its GDS (build/pnr/final)
# make pnr-place      floorplan, scan, placement (build/pnr/place); pnr-cts, pnr-route, pnr-final go on
# make views          hand-off views of the final layout (build/views)
# make model          Murphi models of the retry, release and merge protocol, the node restart and the credit return
# make ci             what .ci/run runs on every landing
# make lane-bench     unit bench of one link's lane receive and multi-lane path; lane-bench-mutant runs it on its faults
# make signoff        the whole sign-off run on the final layout, then the project's own checks, the models, the VC bench
#                     and the lane bench, then the same for release 1.1's ECO layout (eco-signoff)
# make eco-layout     release 1.1: the patched RTL synthesized and the 1.0 layout taken onto it (build/eco)
# make short-frames   short frames beside full frames on the patched copy, run by make signoff, an open miss (DR-60)

SHELL := /bin/bash
TOP   := birdwing_sfn
BUILD := build
CONFIG := signoff/$(TOP).toml

.PHONY: all ci ci-function floorplan-check signoff-early signoff feed-points model picture clean eco-signoff eco-checks eco-ci \
        short-frames

all: pnr-final

-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
-include tools/power.mk
-include tools/measure.mk
-include tools/views.mk
-include tools/eco.mk

# Landing check
ci: ci-function synth equiv pnr-place floorplan-check equiv-place scan-sim four-state signoff-early eco-ci

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

floorplan-check:
	CHECK_DEF=$(BUILD)/pnr/place/$(TOP).def openroad -no_splash -exit scripts/check_floorplan.tcl

signoff-early:
	signoff run $(CONFIG) --early $(BUILD)/pnr/place/$(TOP).def --out $(BUILD)/signoff/early-place

# Whole sign-off on the final layout, then the project's own checks and measurements
# IR-drop feed points of the sign-off configuration, generated from the final layout's straps
feed-points: pnr-final
	python3 scripts/feed_points.py $(BUILD)/pnr/final/$(TOP).def signoff/$(TOP).common.toml

# Every step runs, and the target fails if any of them failed. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from the run.
signoff: pnr-final feed-points
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) equiv-final scan-sim four-state DFT_STAGE=final || status=1; \
	$(MAKE) measure || status=1; \
	$(MAKE) exceptions || status=1; \
	$(MAKE) power-ratio POWER_STAGE=final POWER_SPEF=$(BUILD)/signoff/full/parasitics/typ_1p20V_25C.spef || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) model || status=1; \
	$(MAKE) vc-bench || status=1; \
	$(MAKE) lane-bench lane-bench-mutant || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) short-frames || status=1; \
	exit $$status

# Release 1.1: the ECO layout on the 1.0 layout of this build, its whole sign-off with the [frozen]
# table, and the project's own checks on the patched copy and the ECO layout
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_VC_TESTS := single_vc vc_switch vc_switch_lost_return mixed

eco-signoff: eco-layout
	status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff/full || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# The project's own checks on the ECO layout; power-ratio reads the parasitics of the sign-off run.
# The contention case needs a VC below the last that can hold the pool whole, so not NUM_VC = 2.
eco-checks:
	status=0; \
	$(MAKE) $(ECO_VARS) equiv-final scan-sim four-state DFT_STAGE=final || status=1; \
	$(MAKE) $(ECO_VARS) measure || status=1; \
	$(MAKE) $(ECO_VARS) exceptions || status=1; \
	$(MAKE) $(ECO_VARS) power-ratio POWER_STAGE=final POWER_SPEF=$(ECO_DIR)/signoff/full/parasitics/typ_1p20V_25C.spef || status=1; \
	$(MAKE) $(ECO_VARS) views || status=1; \
	$(MAKE) $(ECO_VARS) vc-bench VC_BENCH_TESTS="$(ECO_VC_TESTS)" || status=1; \
	$(MAKE) $(ECO_VARS) vc-bench VC_BENCH_TESTS=contention VC_BENCH_VALUES="4 8" \
	  VC_BENCH_DIR=$(ECO_DIR)/measure/vc_bench_contention || status=1; \
	exit $$status

# Landing checks of the ECO configuration on the patched copy
eco-ci: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-eco

# Short frames back to back beside full frames, at NUM_VC = 2, 4 and 8 on the patched copy. Both
# releases fail it (design review DR-60): it runs in make signoff as a listed miss and stays out of ci.
short-frames: eco-src
	$(MAKE) $(ECO_VARS) vc-bench VC_BENCH_TESTS=short_frames VC_BENCH_DIR=$(ECO_DIR)/short_frames

# Layout picture for the documents
picture:
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

model:
	$(MAKE) -k -C model

clean:
	rm -rf $(BUILD)/*
