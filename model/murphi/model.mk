# Murphi models of the miss-merge protocol and the lookup pipeline

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODELS        := messages pipeline

# The pipeline idles between edges by design, so only liveness catches a stall
pipeline_RUMUR_FLAGS := --deadlock-detection off

.PHONY: model
.SECONDARY:
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $($*_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed property, a missed cover or a
# liveness failure, and the time limit turns a long run into a failure too
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@/usr/bin/time -f '%e s elapsed' timeout $(MODEL_SECONDS) $< > $@.partial 2>&1 \
	  || { tail -n 60 $@.partial; echo "model $* failed, see $@.partial"; exit 1; }
	@mv $@.partial $@
	@grep -E 'No error found|states, |elapsed' $@
