# the 32-entry derivative of release 1.5; included by the top Makefile

E32_DIR := build/derivative/e32
E32_SRC := $(E32_DIR)/src
E32_DESIGN := $(E32_SRC)/design.json
# bench first, then the entry count, so that a copy without the count keeps 48
E32_BENCH_PATCHES := $(wildcard derivative/e32/tb.patch)
E32_COUNT_PATCH := derivative/e32/entries.patch
E32_PATCHES := $(E32_BENCH_PATCHES) $(E32_COUNT_PATCH)
E32_CONFIG := signoff/kvsq_e32.toml
E32_SDC := constraints/kvsq_func.sdc
E32_SYNTH := $(E32_DIR)/synth
E32_PNR := $(E32_DIR)/pnr
E32_TESTS := $(E32_DIR)/tests
E32_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(E32_DESIGN)"))["files"]))')
E32_SYNTH_VARS := DESIGN_JSON=$(E32_DESIGN) SYNTH_OUT=$(E32_SYNTH) SYNTH_SDC=$(E32_SDC)
E32_PNR_VARS := PNR_DIR=$(E32_PNR) PNR_NETLIST=$(E32_SYNTH)/$(DESIGN_TOP).v PNR_SDC=$(E32_SDC) PNR_GRADE=e32
E32_SOURCES := $(ECO_PATCHES) $(A1_PATCHES) eco/design_paths.py design.json $(wildcard rtl/*.sv model/*.sv tb/*)

.PHONY: e32-src e32-src-48 e32-synth e32-pnr e32-layout e32-equiv

# A1's sources at 800 MHz (release 1.2's patched copy with eco/a1), then the
# derivative's bench patch and its entry count
e32-src: $(E32_DESIGN)

$(E32_DESIGN): $(E32_SOURCES) $(E32_PATCHES)
	$(call patched_copy,$(E32_SRC),$(ECO_PATCHES) $(A1_PATCHES) $(E32_PATCHES))

# the same copy left at 48 entries, to show that the entry-count goal fails
# on it and that the bench patch drives the locked stimulus at 48
E32_SRC_48 := $(E32_DIR)/src_48
e32-src-48: $(E32_SRC_48)/design.json

$(E32_SRC_48)/design.json: $(E32_SOURCES) $(E32_BENCH_PATCHES)
	$(call patched_copy,$(E32_SRC_48),$(ECO_PATCHES) $(A1_PATCHES) $(E32_BENCH_PATCHES))

# A1's copy at 800 MHz without the derivative's patches, the locked bench's stimulus
E32_SRC_A1 := $(E32_DIR)/src_a1
$(E32_SRC_A1)/design.json: $(E32_SOURCES)
	$(call patched_copy,$(E32_SRC_A1),$(ECO_PATCHES) $(A1_PATCHES))

e32-synth: $(E32_DESIGN) $(PLATFORM_OUT)/platform.mk
	$(MAKE) --no-print-directory synth $(E32_SYNTH_VARS)

# placement, with the release's stages and the derivative's settings
e32-pnr: e32-synth
	$(MAKE) --no-print-directory pnr $(E32_PNR_VARS)

e32-layout: e32-synth
	$(MAKE) --no-print-directory pnr-final pnr-gds pnr-routed-image $(E32_PNR_VARS)

# spare registers are taken out of the proof's copy and listed, as in A0
E32_EQUIV_SPARE := EQUIV_SPARE='^spare_g[0-9]+_' \
	EQUIV_SPARE_REASON='spare registers of the derivative: data input tied low, output read by the next scan input alone, so nothing reads them with scan_en held low'

e32-equiv: e32-pnr
	$(MAKE) --no-print-directory equiv-placed $(E32_SYNTH_VARS) \
		EQUIV_NETLIST=$(E32_PNR)/7_detail_place.v EQUIV_OUT=$(E32_DIR)/equiv $(E32_EQUIV_SPARE)

# the congestion map of the placed derivative, beside release 1.1's
.PHONY: e32-congestion-map
e32-congestion-map: e32-pnr
	$(MAKE) --no-print-directory pnr-congestion-map $(E32_PNR_VARS)
	$(MAKE) --no-print-directory pnr-congestion-map

# the derivative's final layout is the register reset mend on its released database
E32_FINAL_DIR = $(E32R_DIR)
E32_FINAL_PNR = $(E32R_DIR)/pnr
E32_FINAL_TESTS = $(E32R_DIR)/tests

# the project's own checks on the derivative's layout, each with its wrong
# input; the floorplan and the chains are those of the released layout
.PHONY: signoff-own-e32 e32-views e32-clock-table
signoff-own-e32: e32r-layout
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLIST=$(E32_FINAL_PNR)/final.v SCAN_CHAIN_LIST=$(E32_PNR)/scan_chains.txt \
		SCAN_CHAIN_REPORT=$(E32_PNR)/reports/5_scan_chains.rpt SIM_DIR=$(E32_FINAL_DIR)/sim
	$(MAKE) xcheck xcheck-bad SIM_RTL="$(E32R_RTL)" SIM_DIR=$(E32_FINAL_DIR)/sim
	$(MAKE) gds-check gds-check-bad PNR_DIR=$(E32_FINAL_PNR) GDS_BAD=$(E32_FINAL_TESTS)/gds_layers_bad -o $(E32_FINAL_PNR)/final.gds
	$(MAKE) floorplan-check floorplan-check-bad $(E32_PNR_VARS) PNR_BAD=$(E32_FINAL_TESTS)/floorplan_bad
	python3 checks/targets.py --netlist $(E32_FINAL_PNR)/final.v
	tests/cases/targets_bad/make_bad.sh $(E32_FINAL_PNR)/final.v $(E32_FINAL_TESTS)/targets_bad/final.v
	! python3 checks/targets.py --netlist $(E32_FINAL_TESTS)/targets_bad/final.v

# register skew and insertion delay at SS and FF
e32-clock-table: e32r-layout
	$(MAKE) --no-print-directory pnr-clock-table $(E32R_PNR_VARS) -o $(E32R_PNR)/13_eco_hold.odb

# hand-off views of the derivative, their check and their trial in a parent,
# each with its wrong inputs
E32_VIEWS_VARS = $(E32R_PNR_VARS) VIEWS_DIR=$(E32_FINAL_DIR)/views VIEWS_PNR_DIR=$(E32_FINAL_PNR) \
	VIEWS_SDC_STEM=kvsq VIEWS_DESIGN=$(E32R_DESIGN) VIEWS_BAD=$(E32_FINAL_TESTS)/views_bad \
	SDC_COMPARE_BAD=$(E32_FINAL_TESTS)/sdc_compare_bad TRIAL_BAD=$(E32_FINAL_TESTS)/trial_top_bad

e32-views: e32r-layout
	$(MAKE) --no-print-directory views views-check-bad views-top views-top-bad $(E32_VIEWS_VARS)

# the derivative's spare groups over the die and banks, for the run records
.PHONY: e32-spare-map
e32-spare-map: e32r-layout
	$(KLAYOUT_PYTHON) flow/spare_map.py $(E32_FINAL_PNR)/final.def -o $(E32_FINAL_PNR)/spare_map.png
