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
#                     and the lane bench
# make vc-bench       throughput cases at NUM_VC = 2, 4 and 8; make contention and make short-frames run two more
# make recovery       recovery cases of the lanes and links at NUM_VC = 4 and 8

SHELL := /bin/bash
TOP   := birdwing_sfn
BUILD := build
CONFIG := signoff/$(TOP).toml

.PHONY: all ci ci-function floorplan-check signoff-early signoff feed-points model picture clean contention short-frames recovery

all: pnr-final

-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
-include tools/power.mk
-include tools/measure.mk
-include tools/views.mk

# Landing check
ci: ci-function synth equiv pnr-place floorplan-check equiv-place scan-sim four-state signoff-early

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
signoff: pnr-final feed-points $(VIEWS_DIR)/$(TOP)_pins.csv
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) equiv-final scan-sim four-state DFT_STAGE=final || status=1; \
	$(MAKE) measure || status=1; \
	$(MAKE) exceptions || status=1; \
	$(MAKE) power-ratio POWER_STAGE=final POWER_SPEF=$(BUILD)/signoff/full/parasitics/typ_1p20V_25C.spef || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) model || status=1; \
	$(MAKE) vc-bench VC_BENCH_TESTS="$(VC_TESTS)" || status=1; \
	$(MAKE) contention || status=1; \
	$(MAKE) short-frames || status=1; \
	$(MAKE) recovery || status=1; \
	$(MAKE) lane-bench lane-bench-mutant || status=1; \
	exit $$status

# Throughput cases of the VC bench at NUM_VC = 2, 4 and 8. The contention case needs a VC below the
# last that can hold the pool whole, so not NUM_VC = 2.
VC_TESTS := single_vc vc_switch vc_switch_lost_return mixed

contention:
	$(MAKE) vc-bench VC_BENCH_TESTS=contention VC_BENCH_VALUES="4 8" VC_BENCH_DIR=$(BUILD)/measure/vc_bench_contention

# Short frames back to back beside full frames, clean and with a word lost on one link. Releases
# 1.0 and 1.1 fail it (design review DR-60).
short-frames:
	$(MAKE) vc-bench VC_BENCH_TESTS=short_frames VC_BENCH_DIR=$(BUILD)/measure/short_frames

# Recovery of the lanes and links after disturbances at the ports, at NUM_VC = 4 and 8: resets of
# both ends of a lane, lane clocks that stop or drift, loss of bit lock, lane words made of two link
# words' halves, short retry timeouts, the sent-word counters and code-error counts, a link whose
# far side stops sending while its lanes run, FCT and RETURN_ACK refreshes repeated while a lane is a
# byte out of step, a lane that slips back from offset 1 inside one ALIGN period, and a far clock far
# out of range that leaves a drop ordered before deskew, and a link whose far side stops sending while
# both links vouch in one cycle. Release 2.0 fails every case up to half_link but half_link, which it
# passes because it takes an FCT count from either link alone. Release 2.1 fails spliced_refresh,
# spliced_offset, spliced_refresh_returns and open_order, and the 2.2 RTL before its vouch fix fails
# half_swapped.
RECOVERY_TESTS := lane_livelock fill_level lock_drop code_error_once spliced_words spliced_returns spliced_lone \
                  short_retry sent_counts half_link spliced_refresh spliced_offset spliced_refresh_returns open_order \
                  half_swapped

recovery:
	$(MAKE) vc-bench VC_BENCH_TESTS="$(RECOVERY_TESTS)" VC_BENCH_VALUES="4 8" VC_BENCH_DIR=$(BUILD)/measure/recovery

# Layout picture for the documents
picture:
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

model:
	$(MAKE) -k -C model

clean:
	rm -rf $(BUILD)/*
