# Birdwing-SFN build
#
# make synth     synthesized netlist (build/synth)
# make place     floorplan, scan, global and detailed placement (build/pnr)
# make model     Murphi models of the retry, release and merge protocol
# make signoff   every level from a clean checkout to GDS, then the sign-off run
# make ci        what .ci/run runs on every landing

SHELL := /bin/bash
TOP   := birdwing_sfn
BUILD := build

.PHONY: all synth place model ci signoff signoff-early clean

all: place

-include tools/synth.mk
-include tools/pnr.mk

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
