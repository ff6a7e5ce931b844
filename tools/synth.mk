# reduced stack and synthesis; included by the top Makefile

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_OUT ?= build/platform
STACK_OUT ?= build/stack
SYNTH_OUT ?= build/synth
SYNTH_SDC ?= constraints/kvsq_func.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= high
DESIGN_JSON ?= design.json

ifneq ($(wildcard $(DESIGN_JSON)),)
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc", [])))')
SYNTH_RESETS := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(",".join(r["port"] for r in [d["reset"], *d.get("more_resets", [])]))')
else
DESIGN_TOP := kvsq
RTL_FILES := $(wildcard rtl/*.sv)
RTL_INCLUDES :=
SYNTH_RESETS := rst_n,apb_rst_n
endif

.PHONY: stack synth synth_eqcheck

stack: $(PLATFORM_OUT)/platform.mk

$(PLATFORM_OUT)/platform.mk: flow/stack/reduce_stack.tcl
	mkdir -p $(STACK_OUT)
	tclsh flow/stack/reduce_stack.tcl $(KIT_DIR) $(PLATFORM_OUT) > $(STACK_OUT)/reduce_stack.log 2>&1 \
		|| { cat $(STACK_OUT)/reduce_stack.log; exit 1; }
	cat $(STACK_OUT)/reduce_stack.log

synth: $(SYNTH_OUT)/$(DESIGN_TOP).v

# The stamp holds the sums of the inputs and is rewritten only when they
# change, so synthesis runs again on new content and never on a date alone.
$(SYNTH_OUT).md5: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(DESIGN_JSON) $(PLATFORM_OUT)/platform.mk synth-force
	@mkdir -p $(@D)
	@md5sum $(filter-out synth-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: synth-force

# the netlist goes on a failed run, so that make tries again
$(SYNTH_OUT)/$(DESIGN_TOP).v: $(SYNTH_OUT).md5
	rm -rf $(SYNTH_OUT)
	mkdir -p $(SYNTH_OUT)
	TMPDIR=/tmp gatesyn --run-record $(SYNTH_OUT)/run.json tools/synth.tcl \
		top=$(DESIGN_TOP) out=$(SYNTH_OUT) kit=$(KIT_DIR) stack=$(PLATFORM_OUT) \
		sdc=$(SYNTH_SDC) sdc_dir=$(SIGNOFF_SDC_DIR) resets=$(SYNTH_RESETS) \
		threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) \
		$(addprefix include=,$(RTL_INCLUDES)) $(RTL_FILES) > $(SYNTH_OUT)/synth.log 2>&1 \
		|| { tail -40 $(SYNTH_OUT)/synth.log; rm -f $@; exit 1; }
	cp $(SYNTH_SDC) $(SYNTH_OUT)/$(DESIGN_TOP).sdc
	grep -h 'FLOW-040\|PROOF-001' $(SYNTH_OUT)/synth.log
	cat $(SYNTH_OUT)/cells_by_vt.txt

# eqcheck takes no path through a link, so it runs in the real folder
synth_eqcheck: $(SYNTH_OUT)/$(DESIGN_TOP).v
	cd $$(realpath $(SYNTH_OUT)/eq) && eqcheck --config $(DESIGN_TOP).yaml
