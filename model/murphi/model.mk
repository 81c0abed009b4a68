# Protocol models

MODEL_SOURCE_DIR := model/murphi
MODEL_BUILD_DIR := build/model/murphi
MODEL_THREADS := 4
MODEL_NAMES := $(basename $(notdir $(wildcard $(MODEL_SOURCE_DIR)/*.m)))
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD_DIR)/,$(MODEL_NAMES))

.PHONY: model

# Run every verifier, and stop at the first error or deadlock.
model: $(MODEL_VERIFIERS)
	@for verifier in $(MODEL_VERIFIERS); do \
	  echo "model: checking $$verifier"; \
	  if ! $$verifier > $$verifier.log 2>&1; then \
	    grep -A 2 "error trace for" $$verifier.log; \
	    echo "model: $$verifier FAILED, see $$verifier.log"; \
	    exit 1; \
	  fi; \
	  grep -A 2 "State Space Explored" $$verifier.log | tail -n 1; \
	done
	@echo "model: all models passed"

# Generate the verifier's C with its thread count built in.
$(MODEL_BUILD_DIR)/%.c: $(MODEL_SOURCE_DIR)/%.m
	@mkdir -p $(@D)
	@echo "model: generating $@"
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD_DIR)/%: $(MODEL_BUILD_DIR)/%.c
	@echo "model: compiling $@"
	gcc -O2 -mcx16 -o $@ $< -lpthread
