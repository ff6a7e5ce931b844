# release 1.2: the protocol models with FWD_OFF, patched in a copy of model/murphi
MODEL_ECO_DIR := build/eco/forward_off/murphi
MODEL_ECO_PATCH := eco/forward_off/murphi.patch

.PHONY: model-eco
model-eco: $(MODEL_ECO_DIR)/patched
	$(MAKE) -C $(MODEL_ECO_DIR)/model/murphi BUILD=$(CURDIR)/$(MODEL_ECO_DIR)/build

$(MODEL_ECO_DIR)/patched: $(MODEL_ECO_PATCH) $(wildcard model/murphi/* model/murphi/variants/*)
	rm -rf $(MODEL_ECO_DIR)/model
	mkdir -p $(MODEL_ECO_DIR)/model
	cp -r model/murphi $(MODEL_ECO_DIR)/model/
	patch -s -p1 -d $(MODEL_ECO_DIR) < $(MODEL_ECO_PATCH)
	touch $@
