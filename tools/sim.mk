# simulation checks with poppy, run from the repository root

SIM_TOOL ?= poppy
SIM_DIR ?= build/sim
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 120
SIM_SEED ?= 1
SIM_KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MACROS = model/fakeregfile_64x64.sv

SCAN_NETLIST ?= build/pnr/final.v
SCAN_CHAIN_LIST ?= build/pnr/scan_chains.txt
SCAN_CHAIN_REPORT ?= build/pnr/reports/5_scan_chains.rpt
SCAN_CHAINS ?= 17
SCAN_DIR = $(SIM_DIR)/scan
SCAN_CASES = tests/cases/scan_shift
SCAN_RUN = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED) \
  --top scan_shift_tb $(SCAN_CASES)/scan_shift_tb.sv $(SCAN_DIR)/cells.v $(SIM_MACROS)

XCHECK_DIR = $(SIM_DIR)/xcheck
XCHECK_PLUSARGS ?=
# kit cells that the RTL instantiates by name
XCHECK_CELLS ?= ICGx1_ASAP7_75t_L
XCHECK_RUN = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) \
  --top xcheck_tb tests/cases/xcheck/xcheck_tb.sv $(filter-out $(SIM_MACROS),$(SIM_RTL)) $(SIM_MACROS) $(XCHECK_DIR)/cells.v \
  $(XCHECK_PLUSARGS)

# a run passes on a zero exit and its pass line, and an expected failure needs the testbench's own fail line
sim_expect_pass = grep -q '^$(2) PASS$$' $(1) || { tail -20 $(1); echo "$(1): no $(2) PASS"; exit 1; }
sim_expect_fail = grep -q '$(2) FAIL' $(1) || { tail -20 $(1); echo "$(1): the testbench did not report $(2) FAIL"; exit 1; }

.PHONY: scan-inputs scan-shift scan-shift-bad xcheck-inputs xcheck xcheck-bad sim-checks

# scan inputs; the netlist comes from the layout and is never rebuilt here
scan-inputs:
	@for file in $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_CHAIN_REPORT); do \
	  test -s $$file || { echo "scan-shift: missing $$file"; exit 1; }; \
	done
	mkdir -p $(SCAN_DIR)
	python3 $(SCAN_CASES)/chain_lengths.py $(SCAN_CHAIN_LIST) $(SCAN_CHAIN_REPORT) $(SCAN_CHAINS) > $(SCAN_DIR)/plusargs.txt
	python3 $(SCAN_CASES)/cells.py --kit $(SIM_KIT_VERILOG) --netlist $(SCAN_NETLIST) --flop-delay 0.01 \
	  --output $(SCAN_DIR)/cells.v

scan-shift: scan-inputs
	$(SCAN_RUN) $(SCAN_NETLIST) $$(cat $(SCAN_DIR)/plusargs.txt) > $(SCAN_DIR)/scan_shift.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/scan_shift.log; exit 1; }
	@$(call sim_expect_pass,$(SCAN_DIR)/scan_shift.log,SCAN SHIFT)
	@grep '^chain' $(SCAN_DIR)/scan_shift.log
	@echo "scan-shift: pass"

# one copy with two scan inputs swapped and one with a scan input tied low, both must fail
scan-shift-bad: scan-inputs
	@for mode in swap cut; do \
	  python3 $(SCAN_CASES)/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) \
	    --mode $$mode --output $(SCAN_DIR)/final_$$mode.v || exit 1; \
	  if $(SCAN_RUN) $(SCAN_DIR)/final_$$mode.v $$(cat $(SCAN_DIR)/plusargs.txt) > $(SCAN_DIR)/bad_$$mode.log 2>&1; then \
	    echo "scan-shift-bad: the $$mode netlist passed"; exit 1; \
	  fi; \
	  $(call sim_expect_fail,$(SCAN_DIR)/bad_$$mode.log,SCAN SHIFT); \
	  grep -m 1 'ERROR' $(SCAN_DIR)/bad_$$mode.log; \
	done
	@echo "scan-shift-bad: both broken netlists fail as they must"

xcheck-inputs:
	mkdir -p $(XCHECK_DIR)
	python3 $(SCAN_CASES)/cells.py --kit $(SIM_KIT_VERILOG) $(addprefix --cell ,$(XCHECK_CELLS)) --output $(XCHECK_DIR)/cells.v

xcheck: xcheck-inputs
	$(XCHECK_RUN) > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@$(call sim_expect_pass,$(XCHECK_DIR)/xcheck.log,XCHECK)
	@grep 'cycles' $(XCHECK_DIR)/xcheck.log
	@echo "xcheck: pass"

# rst_n is never asserted, so registers stay unknown and the run must fail
xcheck-bad: xcheck-inputs
	@if $(XCHECK_RUN) +no_core_reset > $(XCHECK_DIR)/xcheck_bad.log 2>&1; then \
	  echo "xcheck-bad: the run without rst_n passed"; exit 1; \
	fi
	@$(call sim_expect_fail,$(XCHECK_DIR)/xcheck_bad.log,XCHECK)
	@grep -m 1 'ERROR' $(XCHECK_DIR)/xcheck_bad.log
	@echo "xcheck-bad: fails as it must"

sim-checks: scan-shift scan-shift-bad xcheck xcheck-bad
