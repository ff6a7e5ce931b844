# the register reset mend of A1 and the derivative: their sources, the
# released copies with the eco/a1_reset patches on top; included by the top
# Makefile

A1R_PATCHES := $(wildcard $(addprefix eco/a1_reset/,rtl.patch model.patch tb.patch))

# A1, from A1's released patches
A1R_DIR := build/grade/$(GRADE)_a1_reset
A1R_SRC := $(A1R_DIR)/src
A1R_DESIGN := $(A1R_SRC)/design.json
A1R_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1R_DESIGN)"))["files"]))')

.PHONY: a1r-src e32r-src
a1r-src: $(A1R_DESIGN)

$(A1R_DESIGN): $(ECO_PATCHES) $(GRADE_PATCHES) $(A1_PATCHES) $(A1R_PATCHES) eco/design_paths.py design.json $(wildcard rtl/*.sv model/*.sv tb/*)
	$(call patched_copy,$(A1R_SRC),$(ECO_PATCHES) $(GRADE_PATCHES) $(A1_PATCHES) $(A1R_PATCHES),--clock clk=$(GRADE_PERIOD_NS) --sdc $(GRADE_SDC))

# the derivative, from its released patches
E32R_DIR := build/derivative/e32_reset
E32R_SRC := $(E32R_DIR)/src
E32R_DESIGN := $(E32R_SRC)/design.json
E32R_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(E32R_DESIGN)"))["files"]))')

e32r-src: $(E32R_DESIGN)

$(E32R_DESIGN): $(E32_SOURCES) $(E32_PATCHES) $(A1R_PATCHES)
	$(call patched_copy,$(E32R_SRC),$(ECO_PATCHES) $(A1_PATCHES) $(E32_PATCHES) $(A1R_PATCHES))

# the released copies without the RTL mend and with the new bench, which
# must fail the bench's register reset run
A1R_UNMENDED_SRC := $(A1R_DIR)/src_unmended
E32R_UNMENDED_SRC := $(E32R_DIR)/src_unmended
A1R_BENCH_PATCHES := $(filter-out eco/a1_reset/rtl.patch,$(A1R_PATCHES))

.PHONY: a1r-src-unmended e32r-src-unmended
a1r-src-unmended: $(A1R_UNMENDED_SRC)/design.json
e32r-src-unmended: $(E32R_UNMENDED_SRC)/design.json

$(A1R_UNMENDED_SRC)/design.json: $(ECO_PATCHES) $(GRADE_PATCHES) $(A1_PATCHES) $(A1R_PATCHES) eco/design_paths.py design.json $(wildcard rtl/*.sv model/*.sv tb/*)
	$(call patched_copy,$(A1R_UNMENDED_SRC),$(ECO_PATCHES) $(GRADE_PATCHES) $(A1_PATCHES) $(A1R_BENCH_PATCHES),--clock clk=$(GRADE_PERIOD_NS) --sdc $(GRADE_SDC))

$(E32R_UNMENDED_SRC)/design.json: $(E32_SOURCES) $(E32_PATCHES) $(A1R_PATCHES)
	$(call patched_copy,$(E32R_UNMENDED_SRC),$(ECO_PATCHES) $(A1_PATCHES) $(E32_PATCHES) $(A1R_BENCH_PATCHES))

# A1's message model with the mend, patched onto A1's in a copy of model/murphi
MODEL_A1R_DIR := $(A1R_DIR)/murphi
MODEL_A1R_PATCHES := $(MODEL_A1_PATCHES) $(wildcard eco/a1_reset/murphi.patch)
MODEL_A1R_BUILD := $(CURDIR)/$(MODEL_A1R_DIR)/build

$(MODEL_A1R_DIR)/patched: $(MODEL_A1R_PATCHES) $(wildcard model/murphi/* model/murphi/variants/*)
	rm -rf $(MODEL_A1R_DIR)/model
	mkdir -p $(MODEL_A1R_DIR)/model
	cp -r model/murphi $(MODEL_A1R_DIR)/model/
	for patch in $(MODEL_A1R_PATCHES); do patch -s -p1 -d $(MODEL_A1R_DIR) < $$patch || exit 1; done
	touch $@
