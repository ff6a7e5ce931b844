# the low-power revision of release 1.6; included by the top Makefile

LP_DIR := build/lowpower
LP_SRC := $(LP_DIR)/src
LP_DESIGN := $(LP_SRC)/design.json
LP_PATCHES := lowpower/rtl.patch
LP_CONFIG := signoff/kvsq_lp.toml
LP_SDC := constraints/kvsq_func.sdc
LP_SYNTH := $(LP_DIR)/synth
LP_PNR := $(LP_DIR)/pnr
LP_TESTS := $(LP_DIR)/tests
LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_SYNTH_VARS := DESIGN_JSON=$(LP_DESIGN) SYNTH_OUT=$(LP_SYNTH) SYNTH_SDC=$(LP_SDC)
LP_PNR_VARS := PNR_DIR=$(LP_PNR) PNR_NETLIST=$(LP_SYNTH)/$(DESIGN_TOP).v PNR_SDC=$(LP_SDC) PNR_GRADE=lp
LP_XCHECK_CELLS := ICGx1_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
LP_SOURCES := $(ECO_PATCHES) eco/design_paths.py design.json $(wildcard rtl/*.sv model/*.sv tb/*)

.PHONY: lp-src lp-synth lp-pnr lp-layout lp-equiv

# release 1.2's patched copy with the bank clock gates
lp-src: $(LP_DESIGN)

$(LP_DESIGN): $(LP_SOURCES) $(LP_PATCHES)
	$(call patched_copy,$(LP_SRC),$(ECO_PATCHES) $(LP_PATCHES))

lp-synth: $(LP_DESIGN) $(PLATFORM_OUT)/platform.mk
	$(MAKE) --no-print-directory synth $(LP_SYNTH_VARS)

# placement, with the release's stages and the revision's settings
lp-pnr: lp-synth
	$(MAKE) --no-print-directory pnr $(LP_PNR_VARS)

lp-layout: lp-synth
	$(MAKE) --no-print-directory pnr-final pnr-gds pnr-routed-image $(LP_PNR_VARS)

lp-equiv: lp-pnr
	$(MAKE) --no-print-directory equiv-placed $(LP_SYNTH_VARS) \
		EQUIV_NETLIST=$(LP_PNR)/7_detail_place.v EQUIV_OUT=$(LP_DIR)/equiv

# the project's own checks on the revision's layout, each with its wrong input
.PHONY: signoff-own-lp lp-views lp-clock-table
signoff-own-lp: lp-layout
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLIST=$(LP_PNR)/final.v SCAN_CHAIN_LIST=$(LP_PNR)/scan_chains.txt \
		SCAN_CHAIN_REPORT=$(LP_PNR)/reports/5_scan_chains.rpt SIM_DIR=$(LP_DIR)/sim
	$(MAKE) xcheck xcheck-bad SIM_RTL="$(LP_RTL)" SIM_DIR=$(LP_DIR)/sim XCHECK_CELLS="$(LP_XCHECK_CELLS)"
	$(MAKE) gds-check gds-check-bad floorplan-check floorplan-check-bad $(LP_PNR_VARS) \
		GDS_BAD=$(LP_TESTS)/gds_layers_bad PNR_BAD=$(LP_TESTS)/floorplan_bad
	python3 checks/targets.py --netlist $(LP_PNR)/final.v
	tests/cases/targets_bad/make_bad.sh $(LP_PNR)/final.v $(LP_TESTS)/targets_bad/final.v
	! python3 checks/targets.py --netlist $(LP_TESTS)/targets_bad/final.v

# register skew and insertion delay at SS and FF
lp-clock-table: lp-layout
	$(MAKE) --no-print-directory pnr-clock-table $(LP_PNR_VARS)

# Hand-off views of the revision, their check and their trial in a parent,
# each with its wrong inputs. The models carry the power of the sign-off's
# power table, which make signoff writes before it builds the views.
LP_POWER ?= build/signoff/kvsq_lp/power/instances.tsv
LP_LIMITS := signoff/kvsq_lp.limits.toml
LP_VIEWS_VARS := $(LP_PNR_VARS) VIEWS_DIR=$(LP_DIR)/views VIEWS_PNR_DIR=$(LP_PNR) \
	VIEWS_SDC_STEM=kvsq VIEWS_DESIGN=$(LP_DESIGN) VIEWS_BAD=$(LP_TESTS)/views_bad \
	SDC_COMPARE_BAD=$(LP_TESTS)/sdc_compare_bad TRIAL_BAD=$(LP_TESTS)/trial_top_bad \
	VIEWS_POWER=$(LP_POWER) VIEWS_POWER_LIMITS=$(LP_LIMITS)

lp-views: lp-layout $(LP_POWER)
	$(MAKE) --no-print-directory views views-check-bad views-top views-top-bad $(LP_VIEWS_VARS)

# without a whole sign-off, the views take the power of a power run alone
$(LP_POWER):
	signoff run $(LP_CONFIG) --only power -j $(SIGNOFF_CORES) --out $(patsubst %/power/instances.tsv,%,$@)
	test -s $@

# bank 0's west edge with its two clock gates, for the run records
.PHONY: lp-bank-image
lp-bank-image: $(LP_PNR)/final.def
	@mkdir -p $(LP_PNR)/logs
	PNR_DIR=$(LP_PNR) QT_QPA_PLATFORM=offscreen $(PNR_IMAGE_TOOL) -no_init -exit flow/bank_gate_image.tcl \
		> $(LP_PNR)/logs/bank_gate_image.log 2>&1 || { tail -n 20 $(LP_PNR)/logs/bank_gate_image.log; exit 1; }
	test -s $(LP_PNR)/bank_gates.png

# setup of the bank gate enables at placement and in the final layout
.PHONY: lp-gate-paths
lp-gate-paths: lp-layout
	$(MAKE) --no-print-directory pnr-gate-paths $(LP_PNR_VARS) PNR_GATE_STAGE=7_detail_place
	$(MAKE) --no-print-directory pnr-gate-paths $(LP_PNR_VARS) PNR_GATE_STAGE=final
