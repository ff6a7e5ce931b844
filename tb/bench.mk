# testbench of kvsq in Verilator, run from the repository root

BENCH_DIR ?= build/tb
BENCH_PERIOD_NS ?= 1.25
BENCH_THREADS ?= 4
BENCH_SEEDS ?= 1 2 3
BENCH_SIZES ?= 32 48

BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
BENCH_SOURCES = model/kvsq_model.sv tb/kvsq_tb_pkg.sv tb/kvsq_tb.sv
BENCH_MACROS = model/fakeregfile_64x64.sv
BENCH_CELLS = $(BENCH_DIR)/cells/ICGx1_ASAP7_75t_L.v
BENCH_FILES = $(BENCH_SOURCES) $(filter-out $(BENCH_MACROS),$(BENCH_RTL)) $(BENCH_MACROS) $(BENCH_CELLS)
BENCH_RUNS = tb/runs.txt
ASAP7_STDCELL_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

VERILATOR_BENCH = verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps --top kvsq_tb

.PHONY: bench-lint bench-build bench bench-random bench-sizes bench-apb-bad

# the kit ships verilog for its RVT cells only; the LVT clock gate has the same function
$(BENCH_CELLS):
	mkdir -p $(@D)
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $(ASAP7_STDCELL_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > $@.tmp
	awk '/^primitive altos_latch /,/^endprimitive/' $(ASAP7_STDCELL_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v >> $@.tmp
	grep -q '^module ICGx1_ASAP7_75t_L' $@.tmp
	mv $@.tmp $@

bench-lint: $(BENCH_CELLS)
	verilator --lint-only --timing -Wno-fatal --timescale 1ns/1ps --top kvsq_tb $(BENCH_FILES)

$(BENCH_DIR)/verilator/kvsq_tb: $(BENCH_FILES) tb/kvsq_tb_tests.svh
	$(VERILATOR_BENCH) --Mdir $(BENCH_DIR)/verilator -o kvsq_tb $(BENCH_FILES)

bench-build: $(BENCH_DIR)/verilator/kvsq_tb

# every run, as sign-off starts it; a run passes when its last line is BENCH PASS
bench: $(BENCH_DIR)/verilator/kvsq_tb
	mkdir -p $(BENCH_DIR)/logs
	status=0; \
	while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/kvsq_tb $$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$name.log | tail -1); \
	  printf '%-45s %6.2f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(BENCH_RUNS); \
	exit $$status

# every run from random register and memory contents
$(BENCH_DIR)/verilator_random/kvsq_tb: $(BENCH_FILES) tb/kvsq_tb_tests.svh
	$(VERILATOR_BENCH) --x-initial unique --x-assign unique --Mdir $(BENCH_DIR)/verilator_random -o kvsq_tb $(BENCH_FILES)

bench-random: $(BENCH_DIR)/verilator_random/kvsq_tb
	mkdir -p $(BENCH_DIR)/logs
	status=0; \
	for seed in $(BENCH_SEEDS); do \
	  while read -r run; do \
	    name=$$(echo $$run | tr -d '+' | tr ' ' ',')-start$$seed; \
	    $(BENCH_DIR)/verilator_random/kvsq_tb $$run +period_ns=$(BENCH_PERIOD_NS) +verilator+rand+reset+2 \
	      +verilator+seed+$$seed > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	    verdict=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$name.log | tail -1); \
	    printf '%-55s %s\n' "$$name" "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	  done < $(BENCH_RUNS); \
	done; \
	exit $$status

# the full-queue, enqueue and mix runs at other entry counts than the default
bench-sizes: $(BENCH_CELLS)
	status=0; \
	for entries in $(BENCH_SIZES); do \
	  $(VERILATOR_BENCH) -GNUM_ENTRIES=$$entries -DKVSQ_TB_SET_ENTRIES --Mdir $(BENCH_DIR)/verilator_$$entries \
	    -o kvsq_tb $(BENCH_FILES) > $(BENCH_DIR)/verilator_$$entries.log 2>&1 || status=1; \
	  for run in "+test=forwarding +seed=4" "+test=enqueue +seed=7" "+test=mix +seed=2"; do \
	    verdict=$$($(BENCH_DIR)/verilator_$$entries/kvsq_tb $$run +period_ns=$(BENCH_PERIOD_NS) 2>&1 | grep -v '^- ' | tail -1); \
	    printf '%-3s %-30s %s\n' "$$entries" "$$run" "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	  done; \
	done; \
	exit $$status

# the registers run against wrong register slaves must fail in its back-to-back bursts: one starts a
# register-domain transfer again while apb_sel stays high, one ignores a setup phase that follows an access
# phase at once; transfers with an idle cycle between them show neither
BENCH_BAD_DIR = build/tests/apb_back_to_back
BENCH_BAD_FAULTS = restart idle

bench-apb-bad: $(BENCH_CELLS)
	status=0; \
	for fault in $(BENCH_BAD_FAULTS); do \
	  dir=$(BENCH_BAD_DIR)/$$fault; \
	  python3 tests/cases/apb_back_to_back/make_bad.py $$fault rtl/kvsq_apb.sv $$dir/kvsq_apb.sv || exit 1; \
	  $(VERILATOR_BENCH) --Mdir $$dir/verilator -o kvsq_tb $(subst rtl/kvsq_apb.sv,$$dir/kvsq_apb.sv,$(BENCH_FILES)) \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  timeout 300 $$dir/verilator/kvsq_tb +test=registers +seed=8 +period_ns=$(BENCH_PERIOD_NS) > $$dir/registers.log 2>&1; \
	  verdict=$$(grep -v '^- ' $$dir/registers.log | tail -1); \
	  case "$$verdict" in \
	    "BENCH FAIL"*) \
	      if grep -q '^BENCH ERROR.*\(back-to-back\|no access phase\)' $$dir/registers.log; then \
	        echo "$$fault: $$verdict"; grep -m 3 '^BENCH ERROR' $$dir/registers.log; \
	      else \
	        echo "$$fault: failed, but not in a back-to-back burst"; grep -m 3 '^BENCH ERROR' $$dir/registers.log; status=1; \
	      fi ;; \
	    *) echo "$$fault: expected BENCH FAIL, last line: $$verdict"; status=1 ;; \
	  esac; \
	done; \
	exit $$status
