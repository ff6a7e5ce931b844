# the forwarding-disable ECO of release 1.2 on the routed release 1.1 database; included by the top Makefile

ECO_SYNTH := $(ECO_DIR)/synth
ECO_PNR := $(ECO_DIR)/pnr
ECO_CONES := $(ECO_DIR)/cones
# the release's results, named here since the ECO's own stages run with another PNR_DIR
ECO_RELEASE_SYNTH := build/synth
ECO_RELEASE_PNR := build/pnr
ECO_START := $(ECO_RELEASE_PNR)/final.odb
ECO_KIT_LEF := $(KIT_DIR)/lef
ECO_LIBERTY = $(wildcard $(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_,$(foreach group,AO INVBUF OA SIMPLE,$(group)_LVT_SS_nldm_*.lib* $(group)_SLVT_SS_nldm_*.lib*)))

.PHONY: eco-synth eco-cones eco-patch eco-equiv eco-route eco-repair eco-layout eco-force

# the patched copy, synthesized as the release was
eco-synth: $(ECO_DESIGN) $(PLATFORM_OUT)/platform.mk
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_OUT=$(ECO_SYNTH)

$(ECO_CONES)/inputs.md5: flow/eco_cones.py $(ECO_RELEASE_SYNTH)/$(DESIGN_TOP).v $(ECO_RELEASE_PNR)/final.v eco-synth eco-force
	@mkdir -p $(@D)
	@md5sum $(filter-out eco-force eco-synth,$^) $(ECO_SYNTH)/$(DESIGN_TOP).v > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The hash seed is fixed, since the order of equal candidates follows it.
# Endpoints that keep their old cone behind one gate have that gate proved
# first; an endpoint whose gate is not proved takes its whole new cone in the
# next round.
ECO_GATE_LIBS = $(shell sed -n "s/^liberty_files: \\[\\(.*\\)\\]/\\1/p" $(ECO_SYNTH)/eq/$(DESIGN_TOP).yaml | tr -d "',")
ECO_GATE_ROUNDS := 6
# The rows beside the banks' read pins are full of hold cells, so a gate there
# has no free site near its pin: those endpoints take their whole new cone,
# which has the swept cells' sites.
ECO_WHOLE_CONES := u_bank[.]u_macro/

$(ECO_CONES)/patch.tcl: $(ECO_CONES)/inputs.md5
	@command -v eqcheck > /dev/null || { echo "eqcheck is not installed"; exit 1; }
	rm -f $(ECO_CONES)/excluded.txt
	touch $(ECO_CONES)/excluded.txt
	for round in $$(seq $(ECO_GATE_ROUNDS)); do \
		rm -rf $(ECO_CONES)/proofs; \
		PYTHONHASHSEED=0 python3 flow/eco_cones.py --old $(ECO_RELEASE_SYNTH)/$(DESIGN_TOP).v --new $(ECO_SYNTH)/$(DESIGN_TOP).v \
			--layout $(ECO_RELEASE_PNR)/final.v \
			--lef $(ECO_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ECO_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
			$(ECO_KIT_LEF)/fakeregfile_64x64.lef --liberty $(ECO_LIBERTY) \
			--scan-map "$$(sed -n 's/^set SCAN_FLOP_MAP {\(.*\)}/\1/p' flow/settings.tcl)" \
			--proofs $(ECO_CONES)/proofs --exclude $(ECO_CONES)/excluded.txt \
			--whole-cones '$(ECO_WHOLE_CONES)' \
			--tcl $@.new --report $(ECO_CONES)/report.json || exit 1; \
		if sh tools/eco_gates.sh $(ECO_CONES)/proofs $(ECO_CONES)/excluded.txt $(ECO_GATE_LIBS); then \
			mv $@.new $@; exit 0; \
		fi; \
	done; \
	echo "eco: gates still not proved after $(ECO_GATE_ROUNDS) rounds"; exit 1

eco-cones: $(ECO_CONES)/patch.tcl

# new cones, dead gates swept, new cells placed, before any routing
$(ECO_PNR)/eco_patch.md5: flow/eco_patch.tcl $(PNR_COMMON) $(ECO_CONES)/patch.tcl $(ECO_START) $(ECO_RELEASE_PNR)/scan_chains.txt eco-force
	@mkdir -p $(@D)
	@md5sum $(filter-out eco-force,$^) $(PNR_PLATFORM_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_PNR)/eco_patch.odb: $(ECO_PNR)/eco_patch.md5
	@mkdir -p $(ECO_PNR)/logs
	@echo "eco: eco_patch"
	@PNR_DIR=$(ECO_PNR) PNR_HOOKS=$(PNR_HOOKS) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_CONES)/patch.tcl \
		ECO_CHAINS=$(ECO_RELEASE_PNR)/scan_chains.txt $(PNR_TOOL) -exit flow/eco_patch.tcl > $(ECO_PNR)/logs/eco_patch.log 2>&1 \
		|| { rm -f $@; tail -n 40 $(ECO_PNR)/logs/eco_patch.log; exit 1; }
	@tail -n 1 $(ECO_PNR)/logs/eco_patch.log
$(ECO_PNR)/eco_patch.v $(ECO_PNR)/scan_chains.txt: $(ECO_PNR)/eco_patch.odb

eco-patch: $(ECO_PNR)/eco_patch.odb

# the patched netlist proved equal to the patched RTL before routing
$(ECO_DIR)/equiv.pass: $(ECO_PNR)/eco_patch.odb
	rm -f $@
	$(MAKE) --no-print-directory equiv-placed DESIGN_JSON=$(ECO_DESIGN) SYNTH_OUT=$(ECO_SYNTH) \
		EQUIV_NETLIST=$(ECO_PNR)/eco_patch.v EQUIV_OUT=$(ECO_DIR)/equiv -o $(ECO_PNR)/eco_patch.v
	md5sum $(ECO_PNR)/eco_patch.v > $@

eco-equiv: $(ECO_DIR)/equiv.pass

# the patch's nets routed, and the rows filled again
$(ECO_PNR)/eco_route.md5: flow/eco_route.tcl flow/eco_reroute.tcl $(PNR_COMMON) $(PNR_ROUTED) $(ECO_PNR)/eco_patch.odb $(ECO_DIR)/equiv.pass eco-force
	@md5sum $(filter-out eco-force,$^) $(PNR_PLATFORM_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_PNR)/11_fill.odb: $(ECO_PNR)/eco_route.md5
	@echo "eco: eco_route"
	@PNR_DIR=$(ECO_PNR) PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit flow/eco_route.tcl > $(ECO_PNR)/logs/eco_route.log 2>&1 \
		|| { rm -f $@; tail -n 40 $(ECO_PNR)/logs/eco_route.log; exit 1; }

eco-route: $(ECO_PNR)/11_fill.odb

# setup, limits and hold at the slow corner, on the new cells alone
$(ECO_PNR)/eco_repair.md5: flow/eco_repair.tcl flow/eco_reroute.tcl $(PNR_COMMON) $(PNR_ROUTED) $(ECO_PNR)/11_fill.odb eco-force
	@md5sum $(filter-out eco-force,$^) $(PNR_PLATFORM_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_PNR)/12_eco.odb: $(ECO_PNR)/eco_repair.md5
	@echo "eco: eco_repair"
	@PNR_DIR=$(ECO_PNR) PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit flow/eco_repair.tcl > $(ECO_PNR)/logs/eco_repair.log 2>&1 \
		|| { rm -f $@; tail -n 40 $(ECO_PNR)/logs/eco_repair.log; exit 1; }

eco-repair: $(ECO_PNR)/12_eco.odb

# the release's fast hold round, final and GDS stages on the repaired ECO database
eco-layout: $(ECO_PNR)/12_eco.odb
	$(MAKE) --no-print-directory pnr-final pnr-gds pnr-routed-image PNR_DIR=$(ECO_PNR) \
		-o $(ECO_PNR)/11_fill.odb -o $(ECO_PNR)/12_eco.odb
