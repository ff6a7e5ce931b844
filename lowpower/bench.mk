# the revision's own bench build and the enable duty of the banks

LP_BENCH_DIR := $(LP_DIR)/bench
LP_BENCH_PERIOD_NS := 1.25
LP_BENCH_GATES := ICGx1_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
LP_BENCH_CELLS := $(addprefix $(LP_BENCH_DIR)/cells/,$(addsuffix .v,$(LP_BENCH_GATES)))
LP_DUTY_DIR := $(LP_DIR)/duty

.PHONY: lp-bench lp-duty

# The kit ships verilog for its RVT cells only, and each LVT gate has the
# function of its RVT twin, so each model is the twin renamed, as the
# locked bench makes the data-register gate's.
$(LP_BENCH_DIR)/cells/%_ASAP7_75t_L.v:
	mkdir -p $(@D)
	awk '/^module $*_ASAP7_75t_R /,/^endmodule/' $(ASAP7_STDCELL_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  | sed 's/$*_ASAP7_75t_R/$*_ASAP7_75t_L/' > $@.tmp
	awk '/^primitive altos_latch /,/^endprimitive/' $(ASAP7_STDCELL_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v >> $@.tmp
	grep -q '^module $*_ASAP7_75t_L' $@.tmp
	mv $@.tmp $@

# Verilator refuses a second copy of the latch primitive, so the gates come
# in one file that holds it once.
$(LP_BENCH_DIR)/cells.v: $(LP_BENCH_CELLS)
	{ for file in $^; do sed '/^primitive altos_latch /,/^endprimitive/d' $$file; done; \
	  awk '/^primitive altos_latch /,/^endprimitive/' $(firstword $^); } > $@

# lp_bench_build(copy, folder, extra files): the copy's bench as its design.json lists it
define lp_bench_build
	mkdir -p $(2)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top kvsq_tb --Mdir $(2)/verilator -o kvsq_tb -I$(1)/tb -I$(1)/model -I$(1)/rtl \
		$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["bench"]["files"] + d["files"]))' $(1)/design.json) \
		$(LP_BENCH_DIR)/cells.v $(3) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

$(LP_BENCH_DIR)/verilator/kvsq_tb: $(LP_DESIGN) $(LP_BENCH_DIR)/cells.v
	$(call lp_bench_build,$(LP_SRC),$(LP_BENCH_DIR))

# every run of the locked bench with the release 1.2 patches on the revision's RTL
lp-bench: $(LP_BENCH_DIR)/verilator/kvsq_tb
	mkdir -p $(LP_BENCH_DIR)/logs
	status=0; \
	while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  timeout 300 $(LP_BENCH_DIR)/verilator/kvsq_tb $$run +period_ns=$(LP_BENCH_PERIOD_NS) > $(LP_BENCH_DIR)/logs/$$name.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(LP_BENCH_DIR)/logs/$$name.log | tail -1); \
	  printf '%-45s %s\n' "$$name" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(LP_SRC)/tb/runs.txt; \
	exit $$status

# The workload run on release 1.2's copy, with a counter bound into each
# slice, gives the duty of every bank enable, which the power estimate and
# the choice of the read gate's enable rest on.
$(LP_DUTY_DIR)/verilator/kvsq_tb: $(ECO_DESIGN) $(LP_BENCH_DIR)/cells.v lowpower/enable_duty.sv
	$(call lp_bench_build,$(ECO_SRC),$(LP_DUTY_DIR),lowpower/enable_duty.sv)

lp-duty: $(LP_DUTY_DIR)/verilator/kvsq_tb
	$(LP_DUTY_DIR)/verilator/kvsq_tb +test=workload +seed=1 +period_ns=$(LP_BENCH_PERIOD_NS) > $(LP_DUTY_DIR)/workload.log 2>&1
	grep '^BENCH ' $(LP_DUTY_DIR)/workload.log | tail -1 | grep -qx 'BENCH PASS'
	python3 lowpower/duty_table.py $(LP_DUTY_DIR)/workload.log | tee $(LP_DUTY_DIR)/duty.txt
