MODEL_SOURCE ?= model/murphi
MODEL_CASES ?= tests/cases/murphi
MODEL_BUILD ?= build/model
MODEL_NAMES := pin_protocol lookup_pipeline
MODEL_VARIANTS := $(basename $(notdir $(wildcard $(MODEL_CASES)/*.patch)))

RUMUR ?= rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --counterexample-trace diff
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIME_LIMIT := 300

.PHONY: model model-check model-variants
.SECONDARY:

# each verifier takes two threads, so the runs go one after another even under make -j
.NOTPARALLEL: model model-check model-variants

model: model-check model-variants

model-check: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

model-variants: $(MODEL_VARIANTS:%=$(MODEL_BUILD)/variants/%.caught)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/variants/%.m: $(MODEL_CASES)/%.patch $(MODEL_SOURCE)/*.m
	@mkdir -p $(@D)
	patch --silent --output=- $(MODEL_SOURCE)/$(firstword $(subst ., ,$*)).m $< > $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/variants/%.c: $(MODEL_BUILD)/variants/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on an error, a failed property or a time-out
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	@grep -A 2 'State Space Explored' $(MODEL_BUILD)/$*.log | sed -n 's/^\t*/$*: /p' | tail -n 1 | tee $@

# a variant passes only when its verifier fails with the message on the patch's expect line
$(MODEL_BUILD)/variants/%.caught: $(MODEL_BUILD)/variants/%.verifier $(MODEL_CASES)/%.patch
	@rm -f $@
	@expect="$$(sed -n 's/^expect: //p' $(MODEL_CASES)/$*.patch)"; \
	test -n "$$expect" || { echo "$*: no expect line"; exit 1; }; \
	if timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/variants/$*.log 2>&1; then \
	  echo "$*: variant passed"; \
	  exit 1; \
	fi; \
	grep -qF "$$expect" $(MODEL_BUILD)/variants/$*.log || { echo "$*: expected $$expect"; tail -n 20 $(MODEL_BUILD)/variants/$*.log; exit 1; }; \
	echo "$*: caught, $$expect" | tee $@
