# equivalence of the placed netlist with the RTL; included by the top Makefile

EQUIV_OUT ?= build/equiv
EQUIV_NETLIST ?= build/pnr/7_detail_place.v
EQUIV_THREADS ?= 8
# the hints of the synthesis that made the netlist's logic, or none
EQUIV_STAGES ?= $(SYNTH_OUT)/eq/in/stages
# spare cells of a layout that has them, by name, and why they are taken out
EQUIV_SPARE ?=
EQUIV_SPARE_REASON ?=
EQUIV_LIBS = $(shell sed -n "s/^liberty_files: \\[\\(.*\\)\\]/\\1/p" $(SYNTH_OUT)/eq/$(DESIGN_TOP).yaml | tr -d "',")

.PHONY: equiv-placed

# The placed netlist has scan stitched in: scan_en is held low and the scan
# outputs, which the RTL ties low, are taken off both sides.
equiv-placed: $(EQUIV_NETLIST) $(SYNTH_OUT)/$(DESIGN_TOP).v
	@command -v eqcheck > /dev/null || { echo "eqcheck is not installed"; exit 1; }
	rm -rf $(EQUIV_OUT)
	mkdir -p $(EQUIV_OUT)/in
	TMPDIR=/tmp gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_OUT)/in/$(DESIGN_TOP).ref.found -o $(EQUIV_OUT)/in/$(DESIGN_TOP).ref.v $(RTL_FILES) \
		> $(EQUIV_OUT)/ref.log 2>&1 || { tail -20 $(EQUIV_OUT)/ref.log; exit 1; }
	python3 flow/strip_ports.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_OUT)/in/$(DESIGN_TOP).v
	$(if $(EQUIV_SPARE),python3 flow/strip_spares.py $(EQUIV_OUT)/in/$(DESIGN_TOP).v -o $(EQUIV_OUT)/in/$(DESIGN_TOP).v \
		--pattern '$(EQUIV_SPARE)' --list $(EQUIV_OUT)/spare_registers.txt --reason "$(EQUIV_SPARE_REASON)")
	$(if $(EQUIV_STAGES),cp -r $(EQUIV_STAGES) $(EQUIV_OUT)/in/stages)
	sed -e "s|in/$(DESIGN_TOP).ref.v.boxes|in/$(DESIGN_TOP).ref.v.boxes|" \
		-e "s|^hints:.*|hints: [$(if $(EQUIV_STAGES),'in/stages')]|" -e "s|^threads:.*|threads: $(EQUIV_THREADS)|" \
		-e "s|^budget_wall_s:.*|budget_wall_s: 1800|" $(SYNTH_OUT)/eq/$(DESIGN_TOP).yaml > $(EQUIV_OUT)/$(DESIGN_TOP).yaml
	echo "constants: {scan_en: 0}" >> $(EQUIV_OUT)/$(DESIGN_TOP).yaml
	cd $$(realpath $(EQUIV_OUT)) && eqcheck --config $(DESIGN_TOP).yaml > eqcheck.log 2>&1; \
		status=$$?; tail -5 eqcheck.log; exit $$status
