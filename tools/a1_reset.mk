# the register reset mend of A1 and the derivative, a metal-only change on
# each released routed database; included by the top Makefile after
# eco/a1_reset/sources.mk

# The mended netlist is the start's with a patch, and the stages of the mended
# synthesis lead to another netlist, so the proofs run without hints, as A1's.
A1R_SYNTH := $(A1R_DIR)/synth
A1R_PNR := $(A1R_DIR)/pnr
A1R_START := $(A1_PNR)
A1R_SYNTH_VARS = DESIGN_JSON=$(A1R_DESIGN) SYNTH_OUT=$(A1R_SYNTH) SYNTH_SDC=$(GRADE_SDC)
A1R_PNR_VARS = PNR_DIR=$(A1R_PNR) PNR_NETLIST=$(A1R_SYNTH)/$(DESIGN_TOP).v PNR_SDC=$(GRADE_SDC) PNR_GRADE=$(GRADE)
A1R_EQUIV = EQUIV_STAGES= EQUIV_SPARE='^spare_g[0-9]+_' \
	EQUIV_SPARE_REASON='spare registers of stepping A1 that the changes do not use: data input tied low, output read by the next scan input alone'

E32R_SYNTH := $(E32R_DIR)/synth
E32R_PNR := $(E32R_DIR)/pnr
E32R_START := $(E32_PNR)
E32R_SYNTH_VARS = DESIGN_JSON=$(E32R_DESIGN) SYNTH_OUT=$(E32R_SYNTH) SYNTH_SDC=$(E32_SDC)
E32R_PNR_VARS = PNR_DIR=$(E32R_PNR) PNR_NETLIST=$(E32R_SYNTH)/$(DESIGN_TOP).v PNR_SDC=$(E32_SDC) PNR_GRADE=e32
E32R_EQUIV = EQUIV_STAGES= EQUIV_SPARE='^spare_g[0-9]+_' \
	EQUIV_SPARE_REASON='spare registers of the derivative that the mend does not use: data input tied low, output read by the next scan input alone'

.PHONY: a1r-force

# reset_eco(name, folder, design, start layout, synthesis variables, layout variables, proof variables, grade)
define reset_eco
.PHONY: $(1)-synth $(1)-map $(1)-patch $(1)-equiv $(1)-route $(1)-layout $(1)-equiv-final

# the mended sources synthesized as the level's are, the reference of the proofs
$(1)-synth: $(3) $$(PLATFORM_OUT)/platform.mk
	$$(MAKE) --no-print-directory synth $(5)

# cuts and spare gates found in the start's routed netlist
$(2)/map/inputs.md5: flow/reset_map.py flow/a1_map.py $(4)/final.v $(4)/final.def a1r-force
	@mkdir -p $$(@D)
	@md5sum $$(filter-out a1r-force,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(2)/map/patch.tcl: $(2)/map/inputs.md5
	python3 flow/reset_map.py --netlist $(4)/final.v --def $(4)/final.def --liberty $$(ECO_LIBERTY) \
		--tcl $$@.new --report $(2)/map/report.json
	mv $$@.new $$@

$(1)-map: $(2)/map/patch.tcl

# spare inputs reconnected and ties released, no cell added, removed, moved or resized
$(2)/pnr/a1_patch.md5: flow/a1_patch.tcl $$(PNR_COMMON) $(2)/map/patch.tcl $(4)/final.odb a1r-force
	@mkdir -p $$(@D)
	@md5sum $$(filter-out a1r-force,$$^) $$(PNR_PLATFORM_FILES) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(2)/pnr/a1_patch.odb: $(2)/pnr/a1_patch.md5
	@mkdir -p $(2)/pnr/logs
	@echo "$(1): a1_patch"
	@PNR_DIR=$(2)/pnr PNR_HOOKS=$$(PNR_HOOKS) PNR_GRADE=$(8) A1_START=$(4)/final.odb A1_PATCH=$(2)/map/patch.tcl \
		$$(PNR_TOOL) -exit flow/a1_patch.tcl > $(2)/pnr/logs/a1_patch.log 2>&1 \
		|| { rm -f $$@; tail -n 40 $(2)/pnr/logs/a1_patch.log; exit 1; }
	@tail -n 1 $(2)/pnr/logs/a1_patch.log
$(2)/pnr/a1_patch.v $(2)/pnr/a1_nets.txt: $(2)/pnr/a1_patch.odb

$(1)-patch: $(2)/pnr/a1_patch.odb

# the patched netlist proved equal to the mended RTL before routing
$(2)/equiv.pass: $(2)/pnr/a1_patch.odb
	rm -f $$@
	$$(MAKE) --no-print-directory equiv-placed $(5) $(7) \
		EQUIV_NETLIST=$(2)/pnr/a1_patch.v EQUIV_OUT=$(2)/equiv -o $(2)/pnr/a1_patch.v
	md5sum $(2)/pnr/a1_patch.v > $$@

$(1)-equiv: $(2)/equiv.pass

# the touched nets routed again, fill untouched
$(2)/pnr/a1_route.md5: flow/a1_route.tcl flow/eco_reroute.tcl $$(PNR_COMMON) $$(PNR_ROUTED) $(2)/pnr/a1_patch.odb $(2)/equiv.pass a1r-force
	@md5sum $$(filter-out a1r-force,$$^) $$(PNR_PLATFORM_FILES) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(2)/pnr/13_eco_hold.odb: $(2)/pnr/a1_route.md5
	@echo "$(1): a1_route"
	@PNR_DIR=$(2)/pnr PNR_HOOKS=$$(PNR_HOOKS) PNR_GRADE=$(8) ROUTE_START=$(9) ROUTE_END=$(10) \
		$$(PNR_TOOL) -exit flow/a1_route.tcl > $(2)/pnr/logs/a1_route.log 2>&1 \
		|| { rm -f $$@; tail -n 40 $(2)/pnr/logs/a1_route.log; exit 1; }

$(1)-route: $(2)/pnr/13_eco_hold.odb

# the release's final and GDS stages on the mended database
$(1)-layout: $(1)-synth $(2)/pnr/13_eco_hold.odb
	$$(MAKE) --no-print-directory pnr-final pnr-gds pnr-routed-image $(6) -o $(2)/pnr/13_eco_hold.odb

# and the final netlist proved again
$(1)-equiv-final: $(1)-layout
	$$(MAKE) --no-print-directory equiv-placed $(5) $(7) \
		EQUIV_NETLIST=$(2)/pnr/final.v EQUIV_OUT=$(2)/equiv_final
endef

$(eval $(call reset_eco,a1r,$(A1R_DIR),$(A1R_DESIGN),$(A1R_START),$(A1R_SYNTH_VARS),$(A1R_PNR_VARS),$(A1R_EQUIV),$(GRADE),A1,mended))
$(eval $(call reset_eco,e32r,$(E32R_DIR),$(E32R_DESIGN),$(E32R_START),$(E32R_SYNTH_VARS),$(E32R_PNR_VARS),$(E32R_EQUIV),e32,released,mended))

# The start layouts are the released ones, built by their own targets. A
# layout's own make call defines these files by its stages instead.
ifneq ($(PNR_DIR),$(A1R_START))
$(A1R_START)/final.odb $(A1R_START)/final.v $(A1R_START)/final.def:
	$(MAKE) --no-print-directory a1-layout
endif
ifneq ($(PNR_DIR),$(E32R_START))
$(E32R_START)/final.odb $(E32R_START)/final.v $(E32R_START)/final.def:
	$(MAKE) --no-print-directory e32-layout
endif
ifneq ($(PNR_DIR),$(GRADE_PNR))
$(GRADE_PNR)/final.odb:
	$(MAKE) --no-print-directory grade-layout
endif
