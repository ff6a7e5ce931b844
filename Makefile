# Kirtle-VSQ: RTL to GDS and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk

SIGNOFF_CONFIG := signoff/kvsq.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci ci-function ci-flow ci-equiv ci-early ci-floorplan model bench-sizes signoff

all: signoff

# checks of every landing
ci: ci-function ci-flow ci-equiv ci-early ci-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function

ci-flow: pnr

ci-equiv: ci-flow
	$(MAKE) equiv-placed

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/7_detail_place.def -j $(SIGNOFF_CORES) --out build/signoff/ci-early

ci-floorplan: ci-flow
	$(MAKE) floorplan-check floorplan-check-bad

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# the whole sign-off from a clean checkout
signoff: pnr
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

$(PLATFORM_OUT)/platform.tcl: $(PLATFORM_OUT)/platform.mk
