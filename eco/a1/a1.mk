# stepping A1 of the 1 GHz grade: its sources, release 1.2's patched copy
# with the grade's patches and the A1 patches on top; included by the top Makefile

A1_DIR := build/grade/$(GRADE)_a1
A1_SRC := $(A1_DIR)/src
A1_DESIGN := $(A1_SRC)/design.json
A1_PATCHES := $(wildcard $(addprefix eco/a1/,rtl.patch model.patch tb.patch design.patch))
A1_CONFIG := signoff/kvsq_$(GRADE)_a1.toml
A1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_DESIGN)"))["files"]))')

.PHONY: a1-src
a1-src: $(A1_DESIGN)

$(A1_DESIGN): $(ECO_PATCHES) $(GRADE_PATCHES) $(A1_PATCHES) eco/design_paths.py design.json $(wildcard rtl/*.sv model/*.sv tb/*)
	$(call patched_copy,$(A1_SRC),$(ECO_PATCHES) $(GRADE_PATCHES) $(A1_PATCHES),--clock clk=$(GRADE_PERIOD_NS) --sdc $(GRADE_SDC))
