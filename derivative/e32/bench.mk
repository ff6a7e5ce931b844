# the derivative's bench patch at 48 entries against A1's locked bench

E32_BENCH_PERIOD_NS := 1.25
E32_BENCH_SEEDS := 101 102
E32_BENCH_CELLS := $(E32_DIR)/bench/cells/ICGx1_ASAP7_75t_L.v
E32_BENCH_A1 := $(E32_DIR)/bench/a1

# the copy under test and the folder of its bench and logs, for a wrong copy
E32_COMPARE_SRC ?= $(E32_SRC_48)
E32_COMPARE_DIR ?= $(E32_DIR)/bench/compare

.PHONY: e32-bench-compare

# the clock gate's model from the bench's own rule, in this folder
$(E32_BENCH_CELLS):
	$(MAKE) --no-print-directory -f tb/bench.mk BENCH_DIR=$(E32_DIR)/bench $@

# bench_build(copy, folder): the copy's bench as its design.json lists it
define bench_build
	mkdir -p $(2)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top kvsq_tb --Mdir $(2)/verilator -o kvsq_tb \
		-I$(1)/tb -I$(1)/model -I$(1)/rtl \
		$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["bench"]["files"] + d["files"]))' $(1)/design.json) \
		$(E32_BENCH_CELLS) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

$(E32_BENCH_A1)/verilator/kvsq_tb: $(E32_SRC_A1)/design.json $(E32_BENCH_CELLS)
	$(call bench_build,$(E32_SRC_A1),$(E32_BENCH_A1))

$(E32_COMPARE_DIR)/bench/verilator/kvsq_tb: $(E32_COMPARE_SRC)/design.json $(E32_BENCH_CELLS)
	$(call bench_build,$(E32_COMPARE_SRC),$(E32_COMPARE_DIR)/bench)

# Every run of design.json, and each again with the seeds above, on both
# benches. The logs must match line for line once the simulator's own report
# lines (those starting "- ", with its path, finish time and wall time) are
# left out, except the line FIGURE config_entries, which the workload runs of
# the copy under test print once and no other run prints.
e32-bench-compare: $(E32_BENCH_A1)/verilator/kvsq_tb $(E32_COMPARE_DIR)/bench/verilator/kvsq_tb
	rm -rf $(E32_COMPARE_DIR)/logs_a1 $(E32_COMPARE_DIR)/logs
	mkdir -p $(E32_COMPARE_DIR)/logs_a1 $(E32_COMPARE_DIR)/logs
	status=0; compared=0; \
	while read -r run; do \
	  for seed in "" $(E32_BENCH_SEEDS); do \
	    args=$$run; \
	    [ -z "$$seed" ] || args=$$(echo "$$run" | sed "s/+seed=[0-9]*/+seed=$$seed/"); \
	    name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	    locked=$(E32_COMPARE_DIR)/logs_a1/$$name.log; \
	    patched=$(E32_COMPARE_DIR)/logs/$$name.log; \
	    timeout 300 $(E32_BENCH_A1)/verilator/kvsq_tb $$args +period_ns=$(E32_BENCH_PERIOD_NS) > $$locked 2>&1; \
	    timeout 300 $(E32_COMPARE_DIR)/bench/verilator/kvsq_tb $$args +period_ns=$(E32_BENCH_PERIOD_NS) > $$patched 2>&1; \
	    verdict=$$(grep -v '^- ' $$locked | tail -1); \
	    figures=$$(grep -c '^FIGURE config_entries ' $$patched); \
	    case "$$args" in +test=workload*) wanted=1 ;; *) wanted=0 ;; esac; \
	    if ! grep -v '^- ' $$patched | tail -1 | grep -q '^BENCH ' || ! echo "$$verdict" | grep -q '^BENCH '; then \
	      result="incomplete"; status=1; \
	    elif ! diff -q <(grep -v '^- ' $$locked) <(grep -v '^- ' $$patched | grep -v '^FIGURE config_entries ') > /dev/null; then \
	      result="DIFFERS"; status=1; \
	    elif [ "$$figures" != "$$wanted" ]; then \
	      result="$$figures config_entries lines, $$wanted expected"; status=1; \
	    else \
	      result="same$$(grep '^FIGURE config_entries ' $$patched | sed 's/^FIGURE/, added:/')"; \
	    fi; \
	    printf '%-50s %-28s %s\n' "$$name" "$$verdict" "$$result"; \
	    compared=$$((compared + 1)); \
	  done; \
	done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(E32_SRC_A1)/design.json); \
	[ $$compared -gt 0 ] || { echo "no run compared"; status=1; }; \
	exit $$status
