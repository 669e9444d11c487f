# Protocol models

MODEL_SOURCES := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_RUMUR_FLAGS := --pack-state off
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_NAMES := messages pipeline

# rule switches that each model can turn back to the original rule
messages_RULES := HOLD_FILLS_AT_INVAL HIT_REPLACES_REMEMBERED
pipeline_RULES := MASK_FILLS_AT_INVAL RETRY_RESERVES

.PHONY: model model-counterexamples

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCES)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $<

# run a verifier, keep its log only when it finds no error
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "checking $* (limit $(MODEL_TIMEOUT) s)"
	@timeout $(MODEL_TIMEOUT) $< > $@.part; status=$$?; \
	  grep -A3 -E "^Status|^State Space" $@.part | grep -v "^--"; \
	  if [ $$status -ne 0 ]; then echo "$* failed (status $$status), see $@.part"; exit 1; fi
	@mv $@.part $@

# each original rule alone, which must give a counterexample
model-counterexamples:
	@mkdir -p $(MODEL_BUILD)
	@$(foreach name,$(MODEL_NAMES),for rule in $($(name)_RULES); do \
	  variant=$(MODEL_BUILD)/$(name)-without-$$rule; \
	  sed -e "s/^\(  $$rule\): true;/\1: false;/" $(MODEL_SOURCES)/$(name).m > $$variant.m; \
	  rumur --quiet --threads $(MODEL_THREADS) $(MODEL_RUMUR_FLAGS) --output $$variant.c $$variant.m || exit 1; \
	  cc $(MODEL_CFLAGS) -o $$variant.bin $$variant.c || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$variant.bin > $$variant.log; \
	  if grep -q "error trace" $$variant.log; then \
	    echo "$(name) without $$rule: $$(grep -m1 -E 'failed|deadlock' $$variant.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$(name) without $$rule: no counterexample"; exit 1; \
	  fi; \
	done && ) true
