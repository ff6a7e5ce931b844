# Kirtle-VSQ: RTL to GDS and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

# release 1.2: the forwarding-disable ECO, its sources patched in a copy
ECO_DIR := build/eco/forward_off
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_PATCHES := $(wildcard $(addprefix eco/forward_off/,rtl.patch model.patch tb.patch design.patch))
ECO_CONFIG := signoff/kvsq_forward_off.toml
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# the hand-off views are those of the latest release, the ECO's
VIEWS_PNR_DIR := $(ECO_DIR)/pnr

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk
include tb/bench.mk
include tools/sim.mk
include tools/eco.mk
include eco/forward_off/model.mk
include eco/a1/model.mk
include grade/1ghz/grade.mk
include eco/a1/a1.mk
include derivative/e32/e32.mk
include derivative/e32/bench.mk
include eco/a1_reset/sources.mk
include eco/a1_reset/model.mk
include lowpower/lp.mk
include lowpower/bench.mk
include runs/images.mk
include tools/a1.mk
include tools/a1_reset.mk

SIGNOFF_CONFIG := signoff/kvsq.toml
SIGNOFF_CORES ?= 8


.PHONY: all ci ci-function ci-layouts ci-flow ci-equiv ci-early ci-floorplan ci-sim ci-grade ci-e32 ci-lp ci-early-synth model signoff signoff-own v1-pattern

all: signoff

# checks of every landing
ci: ci-function ci-layouts

# The layout checks run in two lanes side by side once the function runs
# are done, release 1.1 and the grade in one and the derivative, the
# low-power revision and the two early runs of synthesized netlists in the
# other, each with seven cores for its sign-off runs. Their logs are
# printed in turn.
CI_LANE_CORES ?= 7
CI_LANES := ci-flow,ci-equiv,ci-early,ci-floorplan,ci-sim,ci-grade:ci-lane-a ci-e32,ci-lp,ci-early-synth:ci-lane-b

.PHONY: ci-layouts
ci-layouts: $(PLATFORM_OUT)/platform.mk
	mkdir -p build/signoff
	for lane in $(CI_LANES); do \
		IFS=: read -r targets out <<< "$$lane"; rm -f build/signoff/$$out.status; \
		{ $(MAKE) --no-print-directory $${targets//,/ } SIGNOFF_CORES=$(CI_LANE_CORES) > build/signoff/$$out.log 2>&1; \
			echo $$? > build/signoff/$$out.status; } & \
	done; wait
	status=0; \
	for lane in $(CI_LANES); do \
		out=$${lane##*:}; cat build/signoff/$$out.log; \
		[ "$$(cat build/signoff/$$out.status)" = 0 ] || status=1; \
	done; exit $$status

# every configuration runs, and any one failing fails the target
# Release 1.1, the ECO, A1, the derivative and the low-power revision each
# have RTL of their own, so each takes coverage and mutants. The five run
# side by side on three cores each, so that they fill the machine's 15
# without asking for more, and their logs are printed in turn. The grade's
# RTL is release 1.2's, so it runs only its bench at its own period, after
# its placement in ci-grade.
CI_FUNCTION_CORES ?= 3
CI_FUNCTION_RUNS := $(SIGNOFF_CONFIG):lock,design,bench,coverage,mutants:ci-function \
	$(ECO_CONFIG):lock,design,bench,coverage,mutants:ci-function-eco \
	$(A1_CONFIG):lock,design,bench,coverage,mutants:ci-function-a1 \
	$(E32_CONFIG):lock,design,bench,coverage,mutants:ci-function-e32 \
	$(LP_CONFIG):lock,design,bench,coverage,mutants:ci-function-lp

ci-function: eco-src grade-src a1r-src e32r-src lp-src
	mkdir -p build/signoff
	for run in $(CI_FUNCTION_RUNS); do \
		IFS=: read -r config checks out <<< "$$run"; rm -f build/signoff/$$out.status; \
		{ signoff run $$config --only $$checks -j $(CI_FUNCTION_CORES) --out build/signoff/$$out > build/signoff/$$out.log 2>&1; \
			echo $$? > build/signoff/$$out.status; } & \
	done; wait
	status=0; \
	for run in $(CI_FUNCTION_RUNS); do \
		out=$${run##*:}; cat build/signoff/$$out.log; \
		[ "$$(cat build/signoff/$$out.status)" = 0 ] || status=1; \
	done; exit $$status

ci-flow: pnr

ci-equiv: ci-flow
	$(MAKE) equiv-placed

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/7_detail_place.def -j $(SIGNOFF_CORES) --out build/signoff/ci-early

ci-floorplan: ci-flow
	$(MAKE) floorplan-check floorplan-check-bad

ci-sim: xcheck xcheck-bad

# the grade's bench at 1.000 ns, the grade through placement with its spare
# cells, its placed netlist against its RTL, its floorplan and scan check,
# and its early sign-off
ci-grade: grade-pnr
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci-function-grade
	$(MAKE) grade-equiv
	$(MAKE) floorplan-check floorplan-check-bad $(GRADE_PNR_VARS) PNR_BAD=$(GRADE_TESTS)/floorplan_bad
	signoff run $(GRADE_CONFIG) --early $(GRADE_PNR)/7_detail_place.def -j $(SIGNOFF_CORES) --out build/signoff/ci-early-grade

# the derivative through placement with its spare cells, its placed netlist
# against its RTL, its floorplan and scan check with the wrong copies, and
# its early sign-off on the placed DEF
ci-e32: e32-pnr
	$(MAKE) e32-equiv
	$(MAKE) floorplan-check floorplan-check-bad $(E32_PNR_VARS) PNR_BAD=$(E32_TESTS)/floorplan_bad
	signoff run $(E32_CONFIG) --early $(E32_PNR)/7_detail_place.def -j $(SIGNOFF_CORES) --out build/signoff/ci-early-e32

# the low-power revision through placement with its bank clock gates, its
# placed netlist against its RTL, its floorplan and scan check with the wrong
# copies, and its early sign-off on the placed DEF
ci-lp: lp-pnr
	$(MAKE) lp-equiv
	$(MAKE) floorplan-check floorplan-check-bad $(LP_PNR_VARS) PNR_BAD=$(LP_TESTS)/floorplan_bad
	signoff run $(LP_CONFIG) --early $(LP_PNR)/7_detail_place.def -j $(SIGNOFF_CORES) --out build/signoff/ci-early-lp

# The ECO and A1 are made on routed databases, which CI does not build, so
# their early sign-off reads their synthesized netlists, side by side. A1's
# is the synthesis of its sources with the register reset mend.
CI_EARLY_SYNTH_CORES ?= 4
ci-early-synth: eco-synth a1r-synth
	mkdir -p build/signoff
	status=0; \
	signoff run $(ECO_CONFIG) --early $(ECO_SYNTH)/$(DESIGN_TOP).v -j $(CI_EARLY_SYNTH_CORES) --out build/signoff/ci-early-eco \
		> build/signoff/ci-early-eco.log 2>&1 & eco=$$!; \
	signoff run $(A1_CONFIG) --early $(A1R_SYNTH)/$(DESIGN_TOP).v -j $(CI_EARLY_SYNTH_CORES) --out build/signoff/ci-early-a1 \
		> build/signoff/ci-early-a1.log 2>&1 & a1=$$!; \
	wait $$eco || status=1; wait $$a1 || status=1; \
	cat build/signoff/ci-early-eco.log build/signoff/ci-early-a1.log; exit $$status

# V1 spacing pattern over the whole GDS, a diagnostic for the run records
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
v1-pattern: $(PNR_DIR)/final.gds
	$(KLAYOUT_PYTHON) checks/v1_pattern.py $(PNR_DIR)/final.gds

# routing congestion of the placed layout, as a picture and by band of the
# strip, a diagnostic for the run records
.PHONY: pnr-congestion-map
pnr-congestion-map: $(PNR_DIR)/7_detail_place.def
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	PNR_DIR=$(PNR_DIR) PNR_GRADE=$(PNR_GRADE) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/congestion_image.tcl \
		> $(PNR_DIR)/logs/congestion_map.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/congestion_map.log; exit 1; }
	test -s $(PNR_DIR)/congestion.png
	python3 flow/congestion_map.py $(PNR_DIR)/reports/congestion_map.csv --def $(PNR_DIR)/7_detail_place.def \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef -o $(PNR_DIR)/reports/congestion_map.txt

# protocol models, outside CI, release 1.2's and A1's in patched copies
model: model-eco model-a1r
	$(MAKE) -C model/murphi

# The whole sign-off of release 1.1, of the ECO, of the 1 GHz grade's A0,
# of its metal-only A1 and of the 32-entry derivative, each with the register
# reset mend on its released database, and of the low-power revision from a
# clean checkout, then the project's own checks on the six
# layouts and the views of the ECO, of A0, of A1, of the derivative and of
# the low-power revision. Every part runs, and any one failing fails the
# target.
signoff: pnr-final pnr-gds pnr-routed-image eco-layout grade-layout a1-layout a1r-layout e32-layout e32r-layout lp-layout
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	signoff run $(A1_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	signoff run $(E32_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) signoff-own || status=1; \
	$(MAKE) signoff-own-eco VIEWS_ONLY_RELEASE=1 || status=1; \
	$(MAKE) signoff-own-grade grade-views grade-clock-table || status=1; \
	$(MAKE) signoff-own-a1 a1-views a1r-equiv-final || status=1; \
	$(MAKE) signoff-own-e32 e32-views e32-clock-table e32r-equiv-final || status=1; \
	$(MAKE) signoff-own-lp lp-views lp-clock-table || status=1; \
	exit $$status

signoff-own: pnr-final pnr-gds
	$(MAKE) scan-shift scan-shift-bad xcheck xcheck-bad gds-check gds-check-bad floorplan-check floorplan-check-bad
	python3 checks/targets.py --netlist $(PNR_DIR)/final.v
	tests/cases/targets_bad/make_bad.sh $(PNR_DIR)/final.v build/tests/targets_bad/final.v
	! python3 checks/targets.py --netlist build/tests/targets_bad/final.v

# the same checks on the ECO layout and the patched RTL, then its views
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_TESTS := $(ECO_DIR)/tests

signoff-own-eco: eco-layout
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLIST=$(ECO_PNR_DIR)/final.v SCAN_CHAIN_LIST=$(ECO_PNR_DIR)/scan_chains.txt \
		SCAN_CHAIN_REPORT=$(ECO_PNR_DIR)/reports/5_scan_chains.rpt SIM_DIR=$(ECO_DIR)/sim
	$(MAKE) xcheck xcheck-bad SIM_RTL="$(ECO_RTL)" SIM_DIR=$(ECO_DIR)/sim
	$(MAKE) gds-check gds-check-bad PNR_DIR=$(ECO_PNR_DIR) GDS_BAD=$(ECO_TESTS)/gds_layers_bad -o $(ECO_PNR_DIR)/final.gds
	$(MAKE) eco-floorplan-check
	python3 checks/targets.py --netlist $(ECO_PNR_DIR)/final.v
	tests/cases/targets_bad/make_bad.sh $(ECO_PNR_DIR)/final.v $(ECO_TESTS)/targets_bad/final.v
	! python3 checks/targets.py --netlist $(ECO_TESTS)/targets_bad/final.v
	$(MAKE) views views-check-bad views-top views-top-bad

# the ECO layout against the release's floorplan, and each wrong copy of it
ECO_FLOORPLAN_CHECK = python3 checks/floorplan_check.py --floorplan-def $(PNR_DIR)/1_floorplan.def --settings flow/settings.tcl

.PHONY: signoff-own-eco eco-floorplan-check
eco-floorplan-check: eco-layout $(PNR_DIR)/1_floorplan.def
	$(ECO_FLOORPLAN_CHECK) --def $(ECO_PNR_DIR)/final.def
	tests/cases/floorplan_bad/make_bad.sh $(ECO_PNR_DIR)/final.def flow/settings.tcl $(ECO_TESTS)/floorplan_bad
	@for case in $(ECO_TESTS)/floorplan_bad/*.def; do \
		if $(ECO_FLOORPLAN_CHECK) --def $$case > $$case.log; then \
			echo "floorplan check passed $$case"; exit 1; fi; \
		echo "$$case fails as it must:"; grep FAIL $$case.log; done

$(PLATFORM_OUT)/platform.tcl: $(PLATFORM_OUT)/platform.mk

# make views at the top builds the views of release 1.2, of A0, of A1, of the
# derivative and of the low-power revision; their own runs name their folder
# and build theirs alone
ifneq ($(origin VIEWS_DIR),command line)
ifndef VIEWS_ONLY_RELEASE
views: grade-views a1-views e32-views lp-views
endif
endif

# the release 1.1 sources, copied and patched; rtl/, model/ and tb/ stay as released
.PHONY: eco-src
eco-src: $(ECO_DESIGN)

# The copy in $(1) is made beside its place, with the patches $(2) applied
# in order, and moved in whole, so a failed patch leaves none.
define patched_copy
	rm -rf $(1) $(1).new
	mkdir -p $(1).new/model
	cp -r rtl tb design.json $(1).new/
	cp model/*.sv $(1).new/model/
	for patch in $(2); do patch -s -p1 -d $(1).new < $$patch || exit 1; done
	python3 eco/design_paths.py $(1).new/design.json $(1) $(3)
	mv $(1).new $(1)
endef

$(ECO_DESIGN): $(ECO_PATCHES) eco/design_paths.py design.json $(wildcard rtl/*.sv model/*.sv tb/*)
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

# The deck reads 37 of the die's 182 windows a run. These seeds draw the
# others, each run in its own folder, on release 1.2's GDS, on the GDS of
# the grade's steppings A0 and A1, of the derivative and of the low-power
# revision, and the table lists the windows that each read and those that
# none did. The draw follows the seed far more than the
# layout, so the grade's seeds are the fewest that read every window that
# release 1.3's grade showed, in the order in which each adds the most. A
# window that no run read fails the table.
DRC_SEEDS := $(shell seq 1 51)
DRC_GRADE_SEEDS := 2 3 31 10 5 21 23 30 27 47 9 1 8 13 24 35 43 37
DRC_SEED_CORES ?= 3
DRC_SEED_RUNS := $(addprefix build/signoff/drc-seed-,$(DRC_SEEDS))
DRC_GRADE_RUNS := $(addprefix build/signoff/grade-drc-seed-,$(DRC_GRADE_SEEDS))
DRC_A1_RUNS := $(addprefix build/signoff/a1-drc-seed-,$(DRC_GRADE_SEEDS))
DRC_E32_SEEDS := $(DRC_GRADE_SEEDS) 4 6 7
DRC_E32_RUNS := $(addprefix build/signoff/e32-drc-seed-,$(DRC_E32_SEEDS))
# the grade's seeds left window 10,0 of the revision unread, which these
# four read in release 1.2
DRC_LP_SEEDS := $(DRC_GRADE_SEEDS) 11 14 15 17
DRC_LP_RUNS := $(addprefix build/signoff/lp-drc-seed-,$(DRC_LP_SEEDS))

.PHONY: drc-seeds drc-windows-bad
$(DRC_SEED_RUNS): build/signoff/drc-seed-%: $(ECO_DIR)/pnr/final.gds
	mkdir -p $(@D)
	signoff run $(ECO_CONFIG) --only drc --seed $* -j $(DRC_SEED_CORES) --out $@ > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	tail -n 1 $@.log

$(DRC_GRADE_RUNS): build/signoff/grade-drc-seed-%: $(GRADE_PNR)/final.gds
	mkdir -p $(@D)
	signoff run $(GRADE_CONFIG) --only drc --seed $* -j $(DRC_SEED_CORES) --out $@ > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	tail -n 1 $@.log

$(DRC_A1_RUNS): build/signoff/a1-drc-seed-%: $(A1R_PNR)/final.gds
	mkdir -p $(@D)
	signoff run $(A1_CONFIG) --only drc --seed $* -j $(DRC_SEED_CORES) --out $@ > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	tail -n 1 $@.log

$(DRC_E32_RUNS): build/signoff/e32-drc-seed-%: $(E32R_PNR)/final.gds
	mkdir -p $(@D)
	signoff run $(E32_CONFIG) --only drc --seed $* -j $(DRC_SEED_CORES) --out $@ > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	tail -n 1 $@.log

$(DRC_LP_RUNS): build/signoff/lp-drc-seed-%: $(LP_PNR)/final.gds
	mkdir -p $(@D)
	signoff run $(LP_CONFIG) --only drc --seed $* -j $(DRC_SEED_CORES) --out $@ > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	tail -n 1 $@.log

drc-seeds: $(DRC_SEED_RUNS) $(DRC_GRADE_RUNS) $(DRC_A1_RUNS) $(DRC_E32_RUNS) $(DRC_LP_RUNS)
	status=0; \
	$(KLAYOUT_PYTHON) checks/drc_windows.py --layout release_1.2 --def $(ECO_DIR)/pnr/final.def --out runs/drc_windows.tsv \
		full=build/signoff/$(basename $(notdir $(ECO_CONFIG))) $(foreach seed,$(DRC_SEEDS),seed$(seed)=build/signoff/drc-seed-$(seed)) || status=1; \
	$(KLAYOUT_PYTHON) checks/drc_windows.py --layout grade_1ghz_a0 --append --def $(GRADE_PNR)/final.def --out runs/drc_windows.tsv \
		full=build/signoff/$(basename $(notdir $(GRADE_CONFIG))) $(foreach seed,$(DRC_GRADE_SEEDS),seed$(seed)=build/signoff/grade-drc-seed-$(seed)) || status=1; \
	$(KLAYOUT_PYTHON) checks/drc_windows.py --layout grade_1ghz_a1 --append --def $(A1R_PNR)/final.def --out runs/drc_windows.tsv \
		full=build/signoff/$(basename $(notdir $(A1_CONFIG))) $(foreach seed,$(DRC_GRADE_SEEDS),seed$(seed)=build/signoff/a1-drc-seed-$(seed)) || status=1; \
	$(KLAYOUT_PYTHON) checks/drc_windows.py --layout derivative_e32 --append --def $(E32R_PNR)/final.def --out runs/drc_windows.tsv \
		full=build/signoff/$(basename $(notdir $(E32_CONFIG))) $(foreach seed,$(DRC_E32_SEEDS),seed$(seed)=build/signoff/e32-drc-seed-$(seed)) || status=1; \
	$(KLAYOUT_PYTHON) checks/drc_windows.py --layout lowpower_lp --append --def $(LP_PNR)/final.def --out runs/drc_windows.tsv \
		full=build/signoff/$(basename $(notdir $(LP_CONFIG))) $(foreach seed,$(DRC_LP_SEEDS),seed$(seed)=build/signoff/lp-drc-seed-$(seed)) || status=1; \
	exit $$status

# a run folder without window files fails the table
drc-windows-bad:
	rm -rf build/tests/drc_windows_bad && mkdir -p build/tests/drc_windows_bad
	! $(KLAYOUT_PYTHON) checks/drc_windows.py --layout release_1.2 --def $(ECO_DIR)/pnr/final.def --out build/tests/drc_windows_bad/table.tsv \
		empty=build/tests/drc_windows_bad
