# the including Makefile keeps its own default goal
pnr_default_goal := $(.DEFAULT_GOAL)

PNR_DIR ?= build/pnr
PNR_LOGS := $(PNR_DIR)/logs
PNR_TOOL ?= laypnr
PNR_IMAGE_TOOL ?= openroad
PNR_NETLIST ?= build/synth/kvsq.v
PNR_PLATFORM ?= build/platform/platform.tcl
PNR_PLATFORM_FILES = $(wildcard $(dir $(PNR_PLATFORM))lef/*.lef $(dir $(PNR_PLATFORM))openRoad/*.tcl \
	$(dir $(PNR_PLATFORM))setRC.tcl $(dir $(PNR_PLATFORM))fastroute.tcl)
PNR_HOOKS ?= tools/pnr_hooks.tcl
PNR_SDC ?= constraints/kvsq_func.sdc
# a speed grade's settings file, read over flow/settings.tcl
PNR_GRADE ?=
PNR_GRADE_SETTINGS := $(if $(PNR_GRADE),flow/grade_$(PNR_GRADE).tcl)
PNR_COMMON := flow/settings.tcl $(PNR_GRADE_SETTINGS) flow/load.tcl $(PNR_PLATFORM) $(PNR_HOOKS)
PNR_TIMED := flow/timing.tcl flow/report.tcl $(PNR_SDC)
PNR_BAD := build/tests/floorplan_bad
PNR_CORNERS := flow/corners.tcl flow/timing.tcl $(PNR_SDC)
PNR_ROUTED := $(PNR_CORNERS) flow/route_report.tcl flow/clock_report.tcl flow/hold.tcl
PNR_GDS_TOOL ?= klayout
GDS_BAD := build/tests/gds_layers_bad

# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so a stage runs again on new content and never on a new date alone.
define pnr_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out pnr-force,$^) $(PNR_PLATFORM_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

define pnr_run
	@mkdir -p $(PNR_LOGS)
	@echo "pnr: $(2)"
	@$(3) PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_HOOKS=$(PNR_HOOKS) PNR_GRADE=$(PNR_GRADE) $(PNR_TOOL) -exit $(1) > $(PNR_LOGS)/$(2).log 2>&1 \
		|| { tail -n 40 $(PNR_LOGS)/$(2).log; exit 1; }
endef

.PHONY: pnr-force pnr pnr-floorplan pnr-pdn pnr-scan-swap pnr-place pnr-spare pnr-scan-stitch \
	pnr-repair pnr-detail-place pnr-image floorplan-check floorplan-check-bad \
	pnr-cts pnr-global-route pnr-detail-route pnr-route pnr-fill pnr-eco pnr-final pnr-gds \
	pnr-routed-image gds-check gds-check-bad

$(PNR_DIR)/1_floorplan.md5: flow/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST) pnr-force
	$(pnr_stamp)
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.md5
	$(call pnr_run,flow/floorplan.tcl,1_floorplan)
$(PNR_DIR)/1_floorplan.def: $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/2_pdn.md5: flow/pdn.tcl $(PNR_COMMON) $(PNR_DIR)/1_floorplan.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.md5
	$(call pnr_run,flow/pdn.tcl,2_pdn)

$(PNR_DIR)/3_scan_swap.md5: flow/scan_swap.tcl $(PNR_COMMON) $(PNR_DIR)/2_pdn.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/3_scan_swap.md5
	$(call pnr_run,flow/scan_swap.tcl,3_scan_swap)

$(PNR_DIR)/4_place.md5: flow/place.tcl $(PNR_COMMON) $(PNR_TIMED) $(PNR_DIR)/3_scan_swap.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/4_place.odb: $(PNR_DIR)/4_place.md5
	$(call pnr_run,flow/place.tcl,4_place)

# The spare stage runs where a grade's settings switch it on, so that a
# release without spare cells stitches its placement as before.
PNR_SPARE := $(if $(PNR_GRADE_SETTINGS),$(shell sed -n 's/^set SPARE_CELLS \([01]\).*/\1/p' $(PNR_GRADE_SETTINGS)))
PNR_PLACED := $(PNR_DIR)/$(if $(filter 1,$(PNR_SPARE)),4_spare,4_place).odb

$(PNR_DIR)/4_spare.md5: flow/spare.tcl $(PNR_COMMON) $(PNR_TIMED) $(PNR_DIR)/4_place.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/4_spare.odb: $(PNR_DIR)/4_spare.md5
	$(call pnr_run,flow/spare.tcl,4_spare)

$(PNR_DIR)/5_scan_stitch.md5: flow/scan_stitch.tcl $(PNR_COMMON) $(PNR_TIMED) $(PNR_PLACED) pnr-force
	$(pnr_stamp)
$(PNR_DIR)/5_scan_stitch.odb: $(PNR_DIR)/5_scan_stitch.md5
	$(call pnr_run,flow/scan_stitch.tcl,5_scan_stitch)

$(PNR_DIR)/6_repair.md5: flow/repair.tcl $(PNR_COMMON) $(PNR_TIMED) $(PNR_DIR)/5_scan_stitch.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/6_repair.odb: $(PNR_DIR)/6_repair.md5
	$(call pnr_run,flow/repair.tcl,6_repair)

$(PNR_DIR)/7_detail_place.md5: flow/detail_place.tcl $(PNR_COMMON) $(PNR_TIMED) $(PNR_DIR)/6_repair.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/7_detail_place.odb: $(PNR_DIR)/7_detail_place.md5
	$(call pnr_run,flow/detail_place.tcl,7_detail_place)
$(PNR_DIR)/7_detail_place.def: $(PNR_DIR)/7_detail_place.odb

# openroad draws the picture from the DEF, as it cannot read laypnr's database
$(PNR_DIR)/placed.md5: flow/image.tcl flow/settings.tcl $(PNR_DIR)/7_detail_place.def pnr-force
	$(pnr_stamp)
$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.md5
	@mkdir -p $(PNR_LOGS)
	@echo "pnr: placed.png"
	@PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(PNR_IMAGE_TOOL) -no_init -exit flow/image.tcl \
		> $(PNR_LOGS)/placed_image.log 2>&1 || { tail -n 20 $(PNR_LOGS)/placed_image.log; exit 1; }
	@test -s $@

$(PNR_DIR)/8_cts.md5: flow/cts.tcl flow/report.tcl $(PNR_COMMON) $(PNR_ROUTED) $(PNR_DIR)/7_detail_place.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/8_cts.odb: $(PNR_DIR)/8_cts.md5
	$(call pnr_run,flow/cts.tcl,8_cts)

$(PNR_DIR)/9_global_route.md5: flow/global_route.tcl $(PNR_COMMON) $(PNR_ROUTED) $(PNR_DIR)/8_cts.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/9_global_route.odb: $(PNR_DIR)/9_global_route.md5
	$(call pnr_run,flow/global_route.tcl,9_global_route)

$(PNR_DIR)/10_detail_route.md5: flow/detail_route.tcl $(PNR_COMMON) $(PNR_ROUTED) $(PNR_DIR)/9_global_route.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/10_detail_route.odb: $(PNR_DIR)/10_detail_route.md5
	$(call pnr_run,flow/detail_route.tcl,10_detail_route)

$(PNR_DIR)/11_fill.md5: flow/fill.tcl $(PNR_COMMON) $(PNR_DIR)/10_detail_route.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/11_fill.odb: $(PNR_DIR)/11_fill.md5
	$(call pnr_run,flow/fill.tcl,11_fill)

$(PNR_DIR)/12_eco.md5: flow/eco.tcl $(PNR_COMMON) $(PNR_ROUTED) $(PNR_DIR)/11_fill.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/12_eco.odb: $(PNR_DIR)/12_eco.md5
	$(call pnr_run,flow/eco.tcl,12_eco)

$(PNR_DIR)/13_eco_hold.md5: flow/eco_hold.tcl flow/eco.tcl $(PNR_COMMON) $(PNR_ROUTED) $(PNR_DIR)/12_eco.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/13_eco_hold.odb: $(PNR_DIR)/13_eco_hold.md5
	$(call pnr_run,flow/eco_hold.tcl,13_eco_hold)

$(PNR_DIR)/final.md5: flow/final.tcl $(PNR_COMMON) $(PNR_SDC) $(PNR_DIR)/13_eco_hold.odb pnr-force
	$(pnr_stamp)
$(PNR_DIR)/final.odb: $(PNR_DIR)/final.md5
	$(call pnr_run,flow/final.tcl,final)
$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.sdc: $(PNR_DIR)/final.odb

# KLayout streams the DEF with the cells' own GDS
$(PNR_DIR)/gds.md5: flow/gds.py flow/settings.tcl $(PNR_PLATFORM) $(PNR_DIR)/final.def pnr-force
	$(pnr_stamp)
$(PNR_DIR)/final.gds: $(PNR_DIR)/gds.md5
	@mkdir -p $(PNR_LOGS)
	@echo "pnr: final.gds"
	@$(PNR_GDS_TOOL) -zz -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ -rd platform=$(PNR_PLATFORM) \
		-rd settings=flow/settings.tcl -r flow/gds.py > $(PNR_LOGS)/gds.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(PNR_LOGS)/gds.log; exit 1; }
	@test -s $@

$(PNR_DIR)/routed.md5: flow/routed_image.tcl flow/settings.tcl $(PNR_DIR)/final.def pnr-force
	$(pnr_stamp)
$(PNR_DIR)/routed.png: $(PNR_DIR)/routed.md5
	@mkdir -p $(PNR_LOGS)
	@echo "pnr: routed.png"
	@PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(PNR_IMAGE_TOOL) -no_init -exit flow/routed_image.tcl \
		> $(PNR_LOGS)/routed_image.log 2>&1 || { tail -n 20 $(PNR_LOGS)/routed_image.log; exit 1; }
	@test -s $@

pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-pdn: $(PNR_DIR)/2_pdn.odb
pnr-scan-swap: $(PNR_DIR)/3_scan_swap.odb
pnr-place: $(PNR_DIR)/4_place.odb
pnr-spare: $(PNR_DIR)/4_spare.odb
pnr-scan-stitch: $(PNR_DIR)/5_scan_stitch.odb
pnr-repair: $(PNR_DIR)/6_repair.odb
pnr-detail-place: $(PNR_DIR)/7_detail_place.odb
pnr-image: $(PNR_DIR)/placed.png
pnr: pnr-detail-place pnr-image
pnr-cts: $(PNR_DIR)/8_cts.odb
pnr-global-route: $(PNR_DIR)/9_global_route.odb
pnr-detail-route: $(PNR_DIR)/10_detail_route.odb
pnr-route: pnr-detail-route
pnr-fill: $(PNR_DIR)/11_fill.odb
pnr-eco: $(PNR_DIR)/13_eco_hold.odb
pnr-final: $(PNR_DIR)/final.odb
pnr-gds: $(PNR_DIR)/final.gds
pnr-routed-image: $(PNR_DIR)/routed.png

gds-check: $(PNR_DIR)/final.gds
	python3 checks/gds_layers.py $(PNR_DIR)/final.gds

# an M8 shape and a cut-off file must each make the check fail
gds-check-bad: $(PNR_DIR)/final.gds
	python3 tests/cases/gds_layers_bad/make_bad.py $(PNR_DIR)/final.gds $(GDS_BAD)/m8.gds
	head -c 4096 $(PNR_DIR)/final.gds > $(GDS_BAD)/cut.gds
	@for case in $(GDS_BAD)/m8.gds $(GDS_BAD)/cut.gds; do \
		if python3 checks/gds_layers.py $$case > $$case.log; then \
			echo "layer check passed $$case"; exit 1; fi; \
		echo "$$case fails as it must:"; grep FAIL $$case.log; done

# a grade's own settings, where it has them, are read over the flow's
PNR_GRADE_CHECK := $(if $(PNR_GRADE_SETTINGS),--grade-settings $(PNR_GRADE_SETTINGS))

floorplan-check: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/7_detail_place.def
	python3 checks/floorplan_check.py --floorplan-def $(PNR_DIR)/1_floorplan.def \
		--def $(PNR_DIR)/7_detail_place.def --settings flow/settings.tcl $(PNR_GRADE_CHECK)

# each wrong input must make the check fail
floorplan-check-bad: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/7_detail_place.def
	tests/cases/floorplan_bad/make_bad.sh $(PNR_DIR)/7_detail_place.def flow/settings.tcl $(PNR_BAD) $(PNR_DIR)/1_floorplan.def
	@for case in $(PNR_BAD)/*.def; do \
		if python3 checks/floorplan_check.py --floorplan-def $(PNR_DIR)/1_floorplan.def \
			--def $$case --settings flow/settings.tcl $(PNR_GRADE_CHECK) > $$case.log; then \
			echo "floorplan check passed $$case"; exit 1; fi; \
		echo "$$case fails as it must:"; grep FAIL $$case.log; done
	@if python3 checks/floorplan_check.py --floorplan-def $(PNR_DIR)/1_floorplan.def \
		--def $(PNR_DIR)/7_detail_place.def --settings $(PNR_BAD)/settings.tcl $(PNR_GRADE_CHECK) > $(PNR_BAD)/settings.log; then \
		echo "floorplan check passed $(PNR_BAD)/settings.tcl"; exit 1; fi
	@echo "$(PNR_BAD)/settings.tcl fails as it must:"; grep FAIL $(PNR_BAD)/settings.log

# hand-off views of the final layout, each corner in a router session of its own
VIEWS_DIR ?= build/views
VIEWS_PNR_DIR ?= $(PNR_DIR)
VIEWS_CONSTRAINTS ?= constraints
# the committed constraints of each mode are $(VIEWS_CONSTRAINTS)/$(VIEWS_SDC_STEM)_MODE.sdc
VIEWS_SDC_STEM ?= $(DESIGN_TOP)
VIEWS_DESIGN ?= design.json
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_THREADS ?= 4
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEWS_MODEL_MODE := func
VIEWS_BAD := build/tests/views_bad
SDC_COMPARE_BAD := build/tests/sdc_compare_bad
VIEWS_LAYOUT := $(VIEWS_PNR_DIR)/final.odb $(VIEWS_PNR_DIR)/final.v $(VIEWS_PNR_DIR)/final.gds
VIEWS_SOURCES := flow/view_load.tcl flow/view_extract.tcl flow/view_arrival.tcl flow/view_model.tcl \
	flow/view_abstract.tcl flow/view_slack.tcl flow/handoff_sdc.py flow/abstract_obs.py flow/settings.tcl $(PNR_HOOKS) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_CONSTRAINTS)/$(VIEWS_SDC_STEM)_$(mode).sdc)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
VIEWS_FILES := $(VIEWS_DIR)/$(DESIGN_TOP).gds $(VIEWS_DIR)/$(DESIGN_TOP).lef \
	$(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_pg.v $(VIEWS_SPEFS) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)
# where VIEWS_POWER names a sign-off power table, each model carries its power
VIEWS_POWER ?=
VIEWS_POWER_LIMITS ?=
VIEWS_POWER_ARGS := $(if $(VIEWS_POWER),--power $(VIEWS_POWER) --limits $(VIEWS_POWER_LIMITS))
VIEWS_CHECK = python3 checks/views_check.py --platform $(PNR_PLATFORM) --design $(VIEWS_DESIGN) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES)$(if $(VIEWS_POWER), $(VIEWS_POWER_ARGS))
VIEWS_SLACKS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/slack_committed_$(mode).json \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/slack_handoff_$(mode)_$(corner).json $(VIEWS_WORK)/slack_single_$(mode)_$(corner).json))
# the hand-off slacks of mode $(1) from folder $(2) against the committed ones
SDC_COMPARE = python3 checks/sdc_compare.py --mode $(1) --committed $(VIEWS_WORK)/slack_committed_$(1).json \
	--handoff $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(2)/slack_handoff_$(1)_$(corner).json) \
	--single $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_WORK)/slack_single_$(1)_$(corner).json)

.PHONY: views views-check views-check-bad views-force views-sdc-compare

# The views only read the final layout and never run its stages, whose
# scripts may be newer than the layout. A missing layout file stops them.
$(VIEWS_WORK)/inputs.md5: $(VIEWS_SOURCES) views-force
	@mkdir -p $(@D)
	@for file in $(VIEWS_LAYOUT); do \
		test -s $$file || { echo "views: $$file is missing, make pnr-final pnr-gds first"; exit 1; }; done
	@md5sum $(filter-out views-force,$^) $(VIEWS_LAYOUT) $(PNR_PLATFORM) $(PNR_PLATFORM_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

define views_run
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(2)"
	@$(3) PNR_DIR=$(VIEWS_PNR_DIR) PNR_HOOKS=$(PNR_HOOKS) PNR_GRADE=$(PNR_GRADE) VIEWS_THREADS=$(VIEWS_THREADS) $(PNR_TOOL) -exit $(1) \
		> $(VIEWS_LOGS)/$(2).log 2>&1 || { rm -f $@; tail -n 40 $(VIEWS_LOGS)/$(2).log; exit 1; }
	@test -s $@
endef

# Each corner's parasitics and timing model, the model from the functional
# constraints without driving cells.
define views_corner
$(VIEWS_DIR)/$(DESIGN_TOP)_$(1).spef: $(VIEWS_WORK)/inputs.md5
	$$(call views_run,flow/view_extract.tcl,extract_$(1),VIEWS_CORNER=$(1) VIEWS_OUT=$$@)

$(VIEWS_DIR)/$(DESIGN_TOP)_$(1).lib: $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).spef $(VIEWS_WORK)/model.sdc \
		$(if $(VIEWS_POWER),flow/view_power.py $(VIEWS_POWER) $(VIEWS_POWER_LIMITS))
	$$(call views_run,flow/view_model.tcl,model_$(1),VIEWS_CORNER=$(1) VIEWS_SPEF=$$< VIEWS_SDC=$$(word 2,$$^) VIEWS_OUT=$$@)
	$(if $(VIEWS_POWER),python3 flow/view_power.py $$@ $(VIEWS_POWER_ARGS) || { rm -f $$@; exit 1; })
endef

# The register that each mode's budgets count from, chosen with every corner
# loaded, and the mode's hand-off constraints against it.
define views_mode
$(VIEWS_WORK)/arrival_$(1).json: $(VIEWS_SPEFS)
	$$(call views_run,flow/view_arrival.tcl,arrival_$(1),VIEWS_CORNER="$(VIEWS_CORNERS)" VIEWS_SPEF="$$^" VIEWS_SDC=$(VIEWS_CONSTRAINTS)/$(VIEWS_SDC_STEM)_$(1).sdc VIEWS_OUT=$$@)

$(VIEWS_DIR)/$(DESIGN_TOP)_$(1).sdc: $(VIEWS_WORK)/arrival_$(1).json
	python3 flow/handoff_sdc.py $(VIEWS_CONSTRAINTS)/$(VIEWS_SDC_STEM)_$(1).sdc $$< -o $$@

$(VIEWS_WORK)/slack_committed_$(1).json: $(VIEWS_SPEFS)
	$$(call views_run,flow/view_slack.tcl,slack_committed_$(1),VIEWS_CORNER="$(VIEWS_CORNERS)" VIEWS_SPEF="$$^" VIEWS_SDC=$(VIEWS_CONSTRAINTS)/$(VIEWS_SDC_STEM)_$(1).sdc VIEWS_OUT=$$@)
endef

# each mode's slacks at each corner, from the hand-off and from the committed constraints
define views_mode_corner
$(VIEWS_WORK)/slack_handoff_$(1)_$(2).json: $(VIEWS_DIR)/$(DESIGN_TOP)_$(2).spef $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).sdc
	$$(call views_run,flow/view_slack.tcl,slack_handoff_$(1)_$(2),VIEWS_CORNER=$(2) VIEWS_SPEF=$$< VIEWS_SDC=$$(word 2,$$^) VIEWS_OUT=$$@)

$(VIEWS_WORK)/slack_single_$(1)_$(2).json: $(VIEWS_DIR)/$(DESIGN_TOP)_$(2).spef
	$$(call views_run,flow/view_slack.tcl,slack_single_$(1)_$(2),VIEWS_CORNER=$(2) VIEWS_SPEF=$$< VIEWS_SDC=$(VIEWS_CONSTRAINTS)/$(VIEWS_SDC_STEM)_$(1).sdc VIEWS_OUT=$$@)

$(SDC_COMPARE_BAD)/slack_handoff_$(1)_$(2).json: $(VIEWS_DIR)/$(DESIGN_TOP)_$(2).spef $(SDC_COMPARE_BAD)/$(DESIGN_TOP)_$(1).sdc
	$$(call views_run,flow/view_slack.tcl,bad_slack_handoff_$(1)_$(2),VIEWS_CORNER=$(2) VIEWS_SPEF=$$< VIEWS_SDC=$$(word 2,$$^) VIEWS_OUT=$$@)
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(mode))))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_mode_corner,$(mode),$(corner)))))

$(VIEWS_WORK)/model.sdc: $(VIEWS_WORK)/arrival_$(VIEWS_MODEL_MODE).json
	python3 flow/handoff_sdc.py --timing-model $(VIEWS_CONSTRAINTS)/$(VIEWS_SDC_STEM)_$(VIEWS_MODEL_MODE).sdc $< -o $@

$(VIEWS_WORK)/abstract.lef $(VIEWS_DIR)/$(DESIGN_TOP)_pg.v &: $(VIEWS_WORK)/inputs.md5
	$(call views_run,flow/view_abstract.tcl,abstract,VIEWS_LEF=$(VIEWS_WORK)/abstract.lef VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP)_pg.v)

# the router blocks the pins too, so they are cut out of its obstructions
$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(VIEWS_WORK)/abstract.lef
	python3 flow/abstract_obs.py $< --platform $(PNR_PLATFORM) --settings flow/settings.tcl -o $@

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_WORK)/inputs.md5
	cp $(VIEWS_PNR_DIR)/final.gds $@

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(VIEWS_WORK)/inputs.md5
	cp $(VIEWS_PNR_DIR)/final.v $@

views: views-check views-sdc-compare

views-check: $(VIEWS_FILES)
	$(VIEWS_CHECK) --views $(VIEWS_DIR)

# each mode's hand-off constraints give the committed ones' slacks
views-sdc-compare: $(VIEWS_SLACKS)
	@status=0; $(foreach mode,$(VIEWS_MODES),$(call SDC_COMPARE,$(mode),$(VIEWS_WORK)) || status=1;) exit $$status

# Each wrong copy of the views must fail the check on the item it breaks,
# and hand-off constraints with one budget changed must fail the comparison.
views-check-bad: $(VIEWS_FILES) $(VIEWS_SLACKS)
	python3 tests/cases/views_bad/make_bad.py $(VIEWS_DIR) $(VIEWS_BAD)
	@for view in $(VIEWS_BAD)/*/; do \
		view=$${view%/}; expected=$$(cat $$view/expected); \
		if $(VIEWS_CHECK) --views $$view > $$view.log 2>&1; then \
			echo "views check passed $$view"; exit 1; fi; \
		grep -q "^FAIL  $$expected" $$view.log || { \
			echo "$$view fails, but not on $$expected:"; grep FAIL $$view.log; exit 1; }; \
		echo "$$view fails as it must:"; grep "^FAIL  $$expected" $$view.log; done
	python3 tests/cases/sdc_compare_bad/make_bad.py $(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc $(SDC_COMPARE_BAD)/$(DESIGN_TOP)_func.sdc
	@$(MAKE) --no-print-directory $(foreach corner,$(VIEWS_CORNERS),$(SDC_COMPARE_BAD)/slack_handoff_func_$(corner).json)
	@if $(call SDC_COMPARE,func,$(SDC_COMPARE_BAD)) > $(SDC_COMPARE_BAD)/compare.log 2>&1; then \
		echo "sdc comparison passed $(SDC_COMPARE_BAD)"; exit 1; fi
	@grep -q "^FAIL  sdc compare func" $(SDC_COMPARE_BAD)/compare.log || { \
		echo "$(SDC_COMPARE_BAD) fails, but not on sdc compare func:"; cat $(SDC_COMPARE_BAD)/compare.log; exit 1; }
	@echo "$(SDC_COMPARE_BAD) fails as it must:"; grep "^FAIL" $(SDC_COMPARE_BAD)/compare.log

.DEFAULT_GOAL := $(pnr_default_goal)

# hold delay cells by what they feed, a diagnostic for the run records
# setup of the bank clock gate enables on one stage's database, where the
# settings gate the banks
PNR_GATE_STAGE ?= 7_detail_place
.PHONY: pnr-gate-paths
pnr-gate-paths: $(PNR_DIR)/$(PNR_GATE_STAGE).odb
	$(call pnr_run,flow/bank_gate_paths.tcl,bank_gate_paths_$(PNR_GATE_STAGE),BANK_GATE_STAGE=$(PNR_GATE_STAGE))
	@cat $(PNR_DIR)/reports/bank_gate_paths_$(PNR_GATE_STAGE).rpt

.PHONY: pnr-hold-cells
pnr-hold-cells: $(PNR_DIR)/final.odb
	$(call pnr_run,flow/hold_cells.tcl,hold_cells)
	@cat $(PNR_DIR)/reports/hold_cells.rpt

# clock latency of the final layout at the slow and the fast corner, a
# diagnostic for the run records
.PHONY: pnr-clock-table
pnr-clock-table: $(PNR_DIR)/final.odb
	$(call pnr_run,flow/clock_table.tcl,clock_table_slow,CLOCK_CORNER=slow)
	$(call pnr_run,flow/clock_table.tcl,clock_table_fast,CLOCK_CORNER=fast)
	@cat $(PNR_DIR)/reports/clock_table_slow.rpt $(PNR_DIR)/reports/clock_table_fast.rpt

# top-level trial of the views: the abstract placed, routed to every signal
# pin and timed with each corner's model, a diagnostic with its own check
TRIAL_DIR ?= $(VIEWS_DIR)/top
TRIAL_HOOKS ?= tools/trial_hooks.tcl
TRIAL_CORNERS := slow typical fast
TRIAL_BAD := build/tests/trial_top_bad
TRIAL_NETLIST := $(TRIAL_DIR)/kvsq_trial.v
TRIAL_SDC ?= constraints/trial_top.sdc
TRIAL_SOURCES := flow/trial_settings.tcl flow/settings.tcl $(PNR_HOOKS) $(TRIAL_HOOKS)
TRIAL_TIMING := $(foreach corner,$(TRIAL_CORNERS),$(TRIAL_DIR)/timing_$(corner).json)
TRIAL_CHECK = python3 checks/trial_top_check.py --netlist $(VIEWS_DIR)/$(DESIGN_TOP).v \
	--timing $(foreach corner,$(TRIAL_CORNERS),$(corner)=$(TRIAL_DIR)/timing_$(corner).json)
TRIAL_ENV = TRIAL_HOOKS=$(TRIAL_HOOKS) TRIAL_NETLIST=$(TRIAL_NETLIST) TRIAL_SDC=$(TRIAL_SDC)

.PHONY: views-top views-top-bad

$(TRIAL_NETLIST): flow/trial_netlist.py flow/trial_settings.tcl $(VIEWS_DIR)/$(DESIGN_TOP).v
	@mkdir -p $(@D)
	python3 flow/trial_netlist.py $(VIEWS_DIR)/$(DESIGN_TOP).v --block $(DESIGN_TOP) --settings flow/trial_settings.tcl -o $@

$(TRIAL_DIR)/route.json: flow/trial_top.tcl $(TRIAL_SOURCES) $(VIEWS_DIR)/$(DESIGN_TOP).lef $(TRIAL_NETLIST)
	$(call views_run,flow/trial_top.tcl,trial_route,$(TRIAL_ENV) TRIAL_OUT=$(TRIAL_DIR) TRIAL_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef)

define trial_corner
$(TRIAL_DIR)/timing_$(1).json: flow/trial_timing.tcl $(TRIAL_SOURCES) $(TRIAL_SDC) $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).lib $(TRIAL_DIR)/route.json
	$$(call views_run,flow/trial_timing.tcl,trial_timing_$(1),$(TRIAL_ENV) TRIAL_CORNER=$(1) TRIAL_LIB=$(VIEWS_DIR)/$(DESIGN_TOP)_$(1).lib \
		TRIAL_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef TRIAL_SPEF=$(TRIAL_DIR)/trial_top.spef TRIAL_OUT=$$@)
endef
$(foreach corner,$(TRIAL_CORNERS),$(eval $(call trial_corner,$(corner))))

views-top: $(VIEWS_FILES) $(TRIAL_DIR)/route.json $(TRIAL_TIMING)
	$(TRIAL_CHECK) --route $(TRIAL_DIR)/route.json

# Each wrong copy of the abstract is routed as the good one is, and each
# wrong model timed at its corner, with the good reports for the rest; the
# check must fail on the item that the copy breaks.
views-top-bad: $(VIEWS_FILES) $(TRIAL_DIR)/route.json $(TRIAL_TIMING)
	python3 tests/cases/trial_top_bad/make_bad.py $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib $(TRIAL_BAD)
	@for case in $(TRIAL_BAD)/*/; do \
		case=$${case%/}; expected=$$(cat $$case/expected); route=$(TRIAL_DIR)/route.json; timing=; \
		if [ -f $$case/$(DESIGN_TOP).lef ]; then \
			echo "views: trial_route $$case"; route=$$case/route.json; \
			$(TRIAL_ENV) TRIAL_OUT=$$case TRIAL_LEF=$$case/$(DESIGN_TOP).lef PNR_DIR=$(VIEWS_PNR_DIR) PNR_HOOKS=$(PNR_HOOKS) PNR_GRADE=$(PNR_GRADE) \
				VIEWS_THREADS=$(VIEWS_THREADS) $(PNR_TOOL) -exit flow/trial_top.tcl > $$case/route.log 2>&1; \
		else \
			echo "views: trial_timing_slow $$case"; timing="--timing slow=$$case/timing_slow.json"; \
			$(TRIAL_ENV) TRIAL_CORNER=slow TRIAL_LIB=$$case/$(DESIGN_TOP)_slow.lib TRIAL_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef \
				TRIAL_SPEF=$(TRIAL_DIR)/trial_top.spef TRIAL_OUT=$$case/timing_slow.json PNR_DIR=$(VIEWS_PNR_DIR) PNR_HOOKS=$(PNR_HOOKS) PNR_GRADE=$(PNR_GRADE) \
				VIEWS_THREADS=$(VIEWS_THREADS) $(PNR_TOOL) -exit flow/trial_timing.tcl > $$case/timing.log 2>&1; \
		fi; \
		if $(TRIAL_CHECK) --route $$route $$timing > $$case.log 2>&1; then \
			echo "trial check passed $$case"; exit 1; fi; \
		grep -q "^FAIL  $$expected" $$case.log || { \
			echo "$$case fails, but not on $$expected:"; grep FAIL $$case.log; exit 1; }; \
		echo "$$case fails as it must:"; grep "^FAIL  $$expected" $$case.log; done
