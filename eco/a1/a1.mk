# stepping A1 of the 1 GHz grade: its sources, release 1.2's patched copy
# with the grade's patches and the A1 patches on top; included by the top Makefile

A1_DIR := build/grade/$(GRADE)_a1
A1_SRC := $(A1_DIR)/src
A1_DESIGN := $(A1_SRC)/design.json
A1_PATCHES := $(wildcard $(addprefix eco/a1/,rtl.patch model.patch tb.patch design.patch))
A1_CONFIG := signoff/kvsq_$(GRADE)_a1.toml
A1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_DESIGN)"))["files"]))')

.PHONY: a1-src
a1-src: $(A1_DESIGN)

$(A1_DESIGN): $(ECO_PATCHES) $(GRADE_PATCHES) $(A1_PATCHES) eco/design_paths.py design.json $(wildcard rtl/*.sv model/*.sv tb/*)
	$(call patched_copy,$(A1_SRC),$(ECO_PATCHES) $(GRADE_PATCHES) $(A1_PATCHES),--clock clk=$(GRADE_PERIOD_NS) --sdc $(GRADE_SDC))

A1_SYNTH := $(A1_DIR)/synth
A1_PNR := $(A1_DIR)/pnr
A1_TESTS := $(A1_DIR)/tests
A1_SYNTH_VARS := DESIGN_JSON=$(A1_DESIGN) SYNTH_OUT=$(A1_SYNTH) SYNTH_SDC=$(GRADE_SDC)
A1_PNR_VARS := PNR_DIR=$(A1_PNR) PNR_NETLIST=$(A1_SYNTH)/$(DESIGN_TOP).v PNR_SDC=$(GRADE_SDC) PNR_GRADE=$(GRADE)

# A1's final layout is the register reset mend on the released A1 database
A1_FINAL_DIR = $(A1R_DIR)
A1_FINAL_PNR = $(A1R_DIR)/pnr
A1_FINAL_TESTS = $(A1R_DIR)/tests

# the project's own checks on A1's layout, each with its wrong input; the
# chains and the floorplan are A0's, and the four-state run starts from both
# resets, which set FWD_OFF
.PHONY: signoff-own-a1 a1-views a1-lef-check
signoff-own-a1: a1r-layout
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLIST=$(A1_FINAL_PNR)/final.v SCAN_CHAIN_LIST=$(GRADE_PNR)/scan_chains.txt \
		SCAN_CHAIN_REPORT=$(GRADE_PNR)/reports/5_scan_chains.rpt SIM_DIR=$(A1_FINAL_DIR)/sim
	$(MAKE) xcheck xcheck-bad SIM_RTL="$(A1R_RTL)" SIM_DIR=$(A1_FINAL_DIR)/sim XCHECK_PLUSARGS=+clk_period_ns=$(GRADE_PERIOD_NS)
	$(MAKE) gds-check gds-check-bad PNR_DIR=$(A1_FINAL_PNR) GDS_BAD=$(A1_FINAL_TESTS)/gds_layers_bad -o $(A1_FINAL_PNR)/final.gds
	$(MAKE) a1-floorplan-check
	python3 checks/targets.py --netlist $(A1_FINAL_PNR)/final.v
	tests/cases/targets_bad/make_bad.sh $(A1_FINAL_PNR)/final.v $(A1_FINAL_TESTS)/targets_bad/final.v
	! python3 checks/targets.py --netlist $(A1_FINAL_TESTS)/targets_bad/final.v

# A1's final layout against A0's floorplan and settings, and each wrong copy of it
A1_FLOORPLAN_CHECK = python3 checks/floorplan_check.py --floorplan-def $(GRADE_PNR)/1_floorplan.def --settings flow/settings.tcl \
	--grade-settings flow/grade_$(GRADE).tcl

.PHONY: a1-floorplan-check
a1-floorplan-check: a1r-layout
	$(A1_FLOORPLAN_CHECK) --def $(A1_FINAL_PNR)/final.def
	tests/cases/floorplan_bad/make_bad.sh $(A1_FINAL_PNR)/final.def flow/settings.tcl $(A1_FINAL_TESTS)/floorplan_bad $(GRADE_PNR)/1_floorplan.def
	@for case in $(A1_FINAL_TESTS)/floorplan_bad/*.def; do \
		if $(A1_FLOORPLAN_CHECK) --def $$case > $$case.log; then \
			echo "floorplan check passed $$case"; exit 1; fi; \
		echo "$$case fails as it must:"; grep FAIL $$case.log; done

# hand-off views of A1 beside release 1.2's and A0's; a metal-only change
# keeps the abstract, so A1's LEF must equal A0's
A1_VIEWS_VARS = $(A1R_PNR_VARS) VIEWS_DIR=$(A1_FINAL_DIR)/views VIEWS_PNR_DIR=$(A1_FINAL_PNR) \
	VIEWS_SDC_STEM=kvsq_$(GRADE) VIEWS_DESIGN=$(A1R_DESIGN) VIEWS_BAD=$(A1_FINAL_TESTS)/views_bad \
	SDC_COMPARE_BAD=$(A1_FINAL_TESTS)/sdc_compare_bad TRIAL_BAD=$(A1_FINAL_TESTS)/trial_top_bad \
	TRIAL_SDC=constraints/trial_top_$(GRADE).sdc

a1-views: a1r-layout
	$(MAKE) --no-print-directory views views-check-bad views-top views-top-bad $(A1_VIEWS_VARS)
	$(MAKE) --no-print-directory a1-lef-check

a1-lef-check:
	cmp $(GRADE_DIR)/views/$(DESIGN_TOP).lef $(A1_FINAL_DIR)/views/$(DESIGN_TOP).lef
	@echo "a1-lef-check: A1's abstract equals A0's"

# the spare groups of A0 and of A1, the used ones in red, for the run records
.PHONY: spare-maps
spare-maps: grade-layout a1r-layout
	$(KLAYOUT_PYTHON) flow/spare_map.py $(GRADE_PNR)/final.def -o $(GRADE_PNR)/spare_map.png
	$(KLAYOUT_PYTHON) flow/spare_map.py $(A1_FINAL_PNR)/final.def -o $(A1_FINAL_PNR)/spare_map.png
