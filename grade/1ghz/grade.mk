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
GRADE_SYNTH_VARS := DESIGN_JSON=$(GRADE_DESIGN) SYNTH_OUT=$(GRADE_SYNTH) SYNTH_SDC=$(GRADE_SDC)
GRADE_PNR_VARS := PNR_DIR=$(GRADE_PNR) PNR_NETLIST=$(GRADE_SYNTH)/$(DESIGN_TOP).v PNR_SDC=$(GRADE_SDC) PNR_GRADE=$(GRADE)

.PHONY: grade-src grade-synth grade-pnr grade-layout grade-equiv

# release 1.2's patched copy with the grade's patches on top, and clk at the grade's period
grade-src: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO_PATCHES) $(GRADE_PATCHES) eco/design_paths.py design.json $(wildcard rtl/*.sv model/*.sv tb/*)
	$(call patched_copy,$(GRADE_SRC),$(ECO_PATCHES) $(GRADE_PATCHES),--clock clk=$(GRADE_PERIOD_NS) --sdc $(GRADE_SDC))

grade-synth: $(GRADE_DESIGN) $(PLATFORM_OUT)/platform.mk
	$(MAKE) --no-print-directory synth $(GRADE_SYNTH_VARS)

# placement, with the release's stages and the grade's settings
grade-pnr: grade-synth
	$(MAKE) --no-print-directory pnr $(GRADE_PNR_VARS)

grade-layout: grade-synth
	$(MAKE) --no-print-directory pnr-final pnr-gds pnr-routed-image $(GRADE_PNR_VARS)

# The spare flops of stepping A0 are registers that nothing reads, and its
# spare gates have open outputs, so the job takes the unused ones out of its
# copy of the netlist and lists the registers in spare_registers.txt.
GRADE_EQUIV_SPARE := EQUIV_SPARE='^spare_g[0-9]+_' \
	EQUIV_SPARE_REASON='spare registers of stepping A0: data input tied low, output read by the next scan input alone, so nothing reads them with scan_en held low'

# the placed netlist against the grade's RTL; the synthesis variables keep
# its stamp, which sums the constraints, from starting a synthesis at 1.25 ns
grade-equiv: grade-pnr
	$(MAKE) --no-print-directory equiv-placed $(GRADE_SYNTH_VARS) \
		EQUIV_NETLIST=$(GRADE_PNR)/7_detail_place.v EQUIV_OUT=$(GRADE_DIR)/equiv $(GRADE_EQUIV_SPARE)

# the project's own checks on the grade's layout, each with its wrong input
.PHONY: signoff-own-grade grade-clock-table
signoff-own-grade: grade-layout
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLIST=$(GRADE_PNR)/final.v SCAN_CHAIN_LIST=$(GRADE_PNR)/scan_chains.txt \
		SCAN_CHAIN_REPORT=$(GRADE_PNR)/reports/5_scan_chains.rpt SIM_DIR=$(GRADE_DIR)/sim
	$(MAKE) xcheck xcheck-bad SIM_RTL="$(GRADE_RTL)" SIM_DIR=$(GRADE_DIR)/sim XCHECK_PLUSARGS=+clk_period_ns=$(GRADE_PERIOD_NS)
	$(MAKE) gds-check gds-check-bad floorplan-check floorplan-check-bad $(GRADE_PNR_VARS) \
		GDS_BAD=$(GRADE_TESTS)/gds_layers_bad PNR_BAD=$(GRADE_TESTS)/floorplan_bad
	python3 checks/targets.py --netlist $(GRADE_PNR)/final.v
	tests/cases/targets_bad/make_bad.sh $(GRADE_PNR)/final.v $(GRADE_TESTS)/targets_bad/final.v
	! python3 checks/targets.py --netlist $(GRADE_TESTS)/targets_bad/final.v

# register skew and insertion delay at SS and FF, beside release 1.1's
grade-clock-table: grade-layout
	$(MAKE) --no-print-directory pnr-clock-table $(GRADE_PNR_VARS)

# hand-off views of the grade's layout beside release 1.2's, their check and
# their trial in a parent, each with its wrong inputs
GRADE_VIEWS_VARS := $(GRADE_PNR_VARS) VIEWS_DIR=$(GRADE_DIR)/views VIEWS_PNR_DIR=$(GRADE_PNR) \
	VIEWS_SDC_STEM=kvsq_$(GRADE) VIEWS_DESIGN=$(GRADE_DESIGN) VIEWS_BAD=$(GRADE_TESTS)/views_bad \
	SDC_COMPARE_BAD=$(GRADE_TESTS)/sdc_compare_bad TRIAL_BAD=$(GRADE_TESTS)/trial_top_bad \
	TRIAL_SDC=constraints/trial_top_$(GRADE).sdc

.PHONY: grade-views
grade-views: grade-layout
	$(MAKE) --no-print-directory views views-check-bad views-top views-top-bad $(GRADE_VIEWS_VARS)

# Release 1.3's grade, as released without spare cells, from the same
# synthesis, in a folder of its own; its final DEF is that of run 32.
GRADE_R13_PNR := $(GRADE_DIR)_r13/pnr

.PHONY: grade-r13-layout
grade-r13-layout: grade-synth
	$(MAKE) --no-print-directory pnr-final pnr-gds PNR_DIR=$(GRADE_R13_PNR) PNR_NETLIST=$(GRADE_SYNTH)/$(DESIGN_TOP).v \
		PNR_SDC=$(GRADE_SDC) PNR_GRADE=$(GRADE)_r13
