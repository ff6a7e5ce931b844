RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(abspath ../../build/model)

MODELS := kvsq_messages kvsq_pipeline
VARIANTS := $(sort $(basename $(notdir $(wildcard variants/*.sed))))

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --colour off
CFLAGS_MODEL := -O2 -mcx16

.PHONY: all check variants clean
.DELETE_ON_ERROR:

all: check variants

check: $(MODELS:%=$(BUILD)/%.pass)
	@grep -H "states, " $(MODELS:%=$(BUILD)/%.log)

variants: $(VARIANTS:%=$(BUILD)/variants/%.fail)

# models
$(MODELS:%=$(BUILD)/%.c): $(BUILD)/%.c: %.m
	@mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODELS:%=$(BUILD)/%.verifier): $(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# a model passes only when the verifier exits cleanly within the time limit
$(MODELS:%=$(BUILD)/%.pass): $(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "checking $*"
	@if timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 && grep -q "No error found" $(BUILD)/$*.log; then \
	  touch $@; \
	else \
	  grep -v "states explored" $(BUILD)/$*.log | tail -40; \
	  echo "$*: FAILED (error, crash or more than $(TIME_LIMIT) s)"; \
	  exit 1; \
	fi

# broken variants: a sed script applied to a copy of the model it names
.SECONDEXPANSION:
$(VARIANTS:%=$(BUILD)/variants/%.m): $(BUILD)/variants/%.m: variants/%.sed kvsq_$$(firstword $$(subst -, ,$$*)).m
	@mkdir -p $(@D)
	sed -f $< $(word 2,$^) > $@
	@if cmp -s $(word 2,$^) $@; then \
	  echo "$*: the variant does not change the model"; exit 1; \
	fi

$(VARIANTS:%=$(BUILD)/variants/%.c): $(BUILD)/variants/%.c: $(BUILD)/variants/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(VARIANTS:%=$(BUILD)/variants/%.verifier): $(BUILD)/variants/%.verifier: $(BUILD)/variants/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# a variant passes only when the checker reports the error it is written for
$(VARIANTS:%=$(BUILD)/variants/%.fail): $(BUILD)/variants/%.fail: $(BUILD)/variants/%.verifier variants/%.sed
	@expect="$$(sed -n 's/^# expect: //p' variants/$*.sed)"; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/variants/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF "$$expect" $(BUILD)/variants/$*.log; then \
	  echo "$*: fails as expected: $$expect"; touch $@; \
	else \
	  grep -v "states explored" $(BUILD)/variants/$*.log | tail -20; \
	  echo "$*: exit $$status, expected the error: $$expect"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
