# stepping A1, the metal-only change on the routed and filled A0 database; included by the top Makefile

A1_MAP := $(A1_DIR)/map
A1_START := $(GRADE_PNR)/final.odb
# The A1 netlist is A0's with a patch. The stages of the grade's synthesis
# lead from the grade's RTL and those of A1's synthesis to another netlist,
# and with either the search left the two changed points undecided, so the
# proofs run without hints.
A1_EQUIV_HINTS := EQUIV_STAGES=
A1_EQUIV_SPARE := EQUIV_SPARE='^spare_g[0-9]+_' \
	EQUIV_SPARE_REASON='spare registers of stepping A1 that the change does not use: data input tied low, output read by the next scan input alone'

.PHONY: a1-synth a1-map a1-patch a1-equiv a1-route a1-layout a1-equiv-final a1-force

# the A1 sources synthesized as the grade's are, the reference of the proofs
a1-synth: $(A1_DESIGN) $(PLATFORM_OUT)/platform.mk
	$(MAKE) --no-print-directory synth $(A1_SYNTH_VARS)

# cuts and spare gates found in the A0 netlist
$(A1_MAP)/inputs.md5: flow/a1_map.py $(GRADE_PNR)/final.v $(GRADE_PNR)/final.def a1-force
	@mkdir -p $(@D)
	@md5sum $(filter-out a1-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(A1_MAP)/patch.tcl: $(A1_MAP)/inputs.md5
	python3 flow/a1_map.py --netlist $(GRADE_PNR)/final.v --def $(GRADE_PNR)/final.def --liberty $(ECO_LIBERTY) \
		--tcl $@.new --report $(A1_MAP)/report.json
	mv $@.new $@

a1-map: $(A1_MAP)/patch.tcl

# spare inputs reconnected and ties released, no cell added, removed, moved or resized
$(A1_PNR)/a1_patch.md5: flow/a1_patch.tcl $(PNR_COMMON) $(A1_MAP)/patch.tcl $(A1_START) a1-force
	@mkdir -p $(@D)
	@md5sum $(filter-out a1-force,$^) $(PNR_PLATFORM_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(A1_PNR)/a1_patch.odb: $(A1_PNR)/a1_patch.md5
	@mkdir -p $(A1_PNR)/logs
	@echo "a1: a1_patch"
	@PNR_DIR=$(A1_PNR) PNR_HOOKS=$(PNR_HOOKS) PNR_GRADE=$(GRADE) A1_START=$(A1_START) A1_PATCH=$(A1_MAP)/patch.tcl \
		$(PNR_TOOL) -exit flow/a1_patch.tcl > $(A1_PNR)/logs/a1_patch.log 2>&1 \
		|| { rm -f $@; tail -n 40 $(A1_PNR)/logs/a1_patch.log; exit 1; }
	@tail -n 1 $(A1_PNR)/logs/a1_patch.log
$(A1_PNR)/a1_patch.v $(A1_PNR)/a1_nets.txt: $(A1_PNR)/a1_patch.odb

a1-patch: $(A1_PNR)/a1_patch.odb

# the patched netlist proved equal to the A1 RTL before routing
$(A1_DIR)/equiv.pass: $(A1_PNR)/a1_patch.odb
	rm -f $@
	$(MAKE) --no-print-directory equiv-placed $(A1_SYNTH_VARS) $(A1_EQUIV_SPARE) $(A1_EQUIV_HINTS) \
		EQUIV_NETLIST=$(A1_PNR)/a1_patch.v EQUIV_OUT=$(A1_DIR)/equiv -o $(A1_PNR)/a1_patch.v
	md5sum $(A1_PNR)/a1_patch.v > $@

a1-equiv: $(A1_DIR)/equiv.pass

# the touched nets routed again, fill untouched
$(A1_PNR)/a1_route.md5: flow/a1_route.tcl flow/eco_reroute.tcl $(PNR_COMMON) $(PNR_ROUTED) $(A1_PNR)/a1_patch.odb $(A1_DIR)/equiv.pass a1-force
	@md5sum $(filter-out a1-force,$^) $(PNR_PLATFORM_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(A1_PNR)/13_eco_hold.odb: $(A1_PNR)/a1_route.md5
	@echo "a1: a1_route"
	@PNR_DIR=$(A1_PNR) PNR_HOOKS=$(PNR_HOOKS) PNR_GRADE=$(GRADE) $(PNR_TOOL) -exit flow/a1_route.tcl > $(A1_PNR)/logs/a1_route.log 2>&1 \
		|| { rm -f $@; tail -n 40 $(A1_PNR)/logs/a1_route.log; exit 1; }

a1-route: $(A1_PNR)/13_eco_hold.odb

# the release's final and GDS stages on the routed A1 database
a1-layout: a1-synth $(A1_PNR)/13_eco_hold.odb
	$(MAKE) --no-print-directory pnr-final pnr-gds pnr-routed-image $(A1_PNR_VARS) -o $(A1_PNR)/13_eco_hold.odb

# and the final netlist proved again
a1-equiv-final: a1-layout
	$(MAKE) --no-print-directory equiv-placed $(A1_SYNTH_VARS) $(A1_EQUIV_SPARE) $(A1_EQUIV_HINTS) \
		EQUIV_NETLIST=$(A1_PNR)/final.v EQUIV_OUT=$(A1_DIR)/equiv_final
