# the rest of the copy is release 1.2's, which model-eco checks
MODEL_A1R_RUNS := $(addprefix $(MODEL_A1R_BUILD)/,configurations/messages-a1.pass variants/messages-a1-register-reset-alone.fail variants/messages-a1-core-reset-unseen.fail)

# The variant in which a register reset alone sets FWD_OFF explores about
# 500,000 states before its livelock shows, and took 296 s on 4 threads on a
# loaded machine, against the models' default limit of 300 s.
MODEL_A1R_TIME_LIMIT ?= 900

.PHONY: model-a1r
model-a1r: $(MODEL_A1R_DIR)/patched
	$(MAKE) -C $(MODEL_A1R_DIR)/model/murphi BUILD=$(MODEL_A1R_BUILD) TIME_LIMIT=$(MODEL_A1R_TIME_LIMIT) $(MODEL_A1R_RUNS)
	@grep -H "states, " $(MODEL_A1R_BUILD)/configurations/messages-a1.log $(MODEL_A1R_BUILD)/variants/messages-a1-register-reset-alone.log $(MODEL_A1R_BUILD)/variants/messages-a1-core-reset-unseen.log
