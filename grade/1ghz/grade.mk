# the 1 GHz speed grade of release 1.3; included by the top Makefile

GRADE := 1ghz
GRADE_DIR := build/grade/$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_PATCHES := $(sort $(wildcard grade/$(GRADE)/*.patch))
GRADE_PERIOD_NS := 1.0
GRADE_CONFIG := signoff/kvsq_$(GRADE).toml
GRADE_SDC := constraints/kvsq_$(GRADE)_func.sdc
GRADE_SYNTH := $(GRADE_DIR)/synth
GRADE_PNR := $(GRADE_DIR)/pnr
GRADE_TESTS := $(GRADE_DIR)/tests
GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_PNR_VARS := PNR_DIR=$(GRADE_PNR) PNR_NETLIST=$(GRADE_SYNTH)/$(DESIGN_TOP).v PNR_SDC=$(GRADE_SDC) PNR_GRADE=$(GRADE)

.PHONY: grade-src grade-synth grade-pnr grade-layout grade-equiv

# release 1.2's patched copy with the grade's patches on top, and clk at the grade's period
grade-src: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO_PATCHES) $(GRADE_PATCHES) eco/design_paths.py design.json $(wildcard rtl/*.sv model/*.sv tb/*)
	$(call patched_copy,$(GRADE_SRC),$(ECO_PATCHES) $(GRADE_PATCHES),--clock clk=$(GRADE_PERIOD_NS))

grade-synth: $(GRADE_DESIGN) $(PLATFORM_OUT)/platform.mk
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(GRADE_DESIGN) SYNTH_OUT=$(GRADE_SYNTH) SYNTH_SDC=$(GRADE_SDC)

# placement, with the release's stages and the grade's settings
grade-pnr: grade-synth
	$(MAKE) --no-print-directory pnr $(GRADE_PNR_VARS)

grade-layout: grade-synth
	$(MAKE) --no-print-directory pnr-final pnr-gds pnr-routed-image $(GRADE_PNR_VARS)

# the placed netlist against the grade's RTL
grade-equiv: grade-pnr
	$(MAKE) --no-print-directory equiv-placed DESIGN_JSON=$(GRADE_DESIGN) SYNTH_OUT=$(GRADE_SYNTH) \
		EQUIV_NETLIST=$(GRADE_PNR)/7_detail_place.v EQUIV_OUT=$(GRADE_DIR)/equiv
