# stepping A1 of the 1 GHz grade: the message model with the register reset,
# patched onto release 1.2's in a copy of model/murphi
MODEL_A1_DIR := build/grade/1ghz_a1/murphi
MODEL_A1_PATCHES := eco/forward_off/murphi.patch eco/a1/murphi.patch
MODEL_A1_BUILD := $(CURDIR)/$(MODEL_A1_DIR)/build

# the rest of the copy is release 1.2's, which model-eco checks
MODEL_A1_RUNS := $(addprefix $(MODEL_A1_BUILD)/,configurations/messages-a1.pass variants/messages-a1-reset-unseen.fail)

.PHONY: model-a1
model-a1: $(MODEL_A1_DIR)/patched
	$(MAKE) -C $(MODEL_A1_DIR)/model/murphi BUILD=$(MODEL_A1_BUILD) $(MODEL_A1_RUNS)
	@grep -H "states, " $(MODEL_A1_BUILD)/configurations/messages-a1.log $(MODEL_A1_BUILD)/variants/messages-a1-reset-unseen.log

$(MODEL_A1_DIR)/patched: $(MODEL_A1_PATCHES) $(wildcard model/murphi/* model/murphi/variants/*)
	rm -rf $(MODEL_A1_DIR)/model
	mkdir -p $(MODEL_A1_DIR)/model
	cp -r model/murphi $(MODEL_A1_DIR)/model/
	for patch in $(MODEL_A1_PATCHES); do patch -s -p1 -d $(MODEL_A1_DIR) < $$patch || exit 1; done
	touch $@
