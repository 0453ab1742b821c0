# Invalidation protocol models

MODELS := invalidation_messages invalidation_pipeline

MODEL_BUILD ?= $(or $(BUILD),$(CURDIR)/../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --pack-state off

# Each verifier already runs THREADS threads
.NOTPARALLEL:

.PHONY: all model rumur $(MODELS)

all model: $(MODELS)

# Install the checker on a machine that lacks it
rumur:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "Installing rumur"; \
	  apt-get update && apt-get install -y rumur; \
	}

$(MODEL_BUILD):
	mkdir -p $@

# Generate and compile each verifier
VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODELS))

$(VERIFIERS:=.c): $(MODEL_BUILD)/%.c: %.m Makefile | rumur $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(VERIFIERS): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier; an error, a missing summary or a time-out fails
$(MODELS): %: $(MODEL_BUILD)/%
	@echo "Checking $@ (log in $(MODEL_BUILD)/$@.log)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(MODEL_BUILD)/$@.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$@.log; then \
	  echo "$@ passed in $$elapsed s:$$(grep -h " states, " $(MODEL_BUILD)/$@.log)"; \
	else \
	  grep -v "states explored in\|liveness constraints proved in" $(MODEL_BUILD)/$@.log; \
	  if [ $$status -eq 124 ]; then echo "$@ timed out after $(TIME_LIMIT) s"; fi; \
	  echo "$@ failed"; \
	  exit 1; \
	fi
