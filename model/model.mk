# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
MODEL_NAMES := messages pipeline

messages_DEADLOCK := stuck
pipeline_DEADLOCK := stuttering

.PHONY: model $(addprefix model-,$(MODEL_NAMES))
.SECONDARY:
model: $(addprefix model-,$(MODEL_NAMES))

# generate the verifier of each model
$(MODEL_OUT)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_OUT)
	@echo "model: generating $*"
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

# compile it
$(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	@echo "model: compiling $*"
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run it. A time-out, a crash or a log without the verdict is a failure.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_OUT)/%
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v 'states explored' $(MODEL_OUT)/$*.log | tail -n 8; \
	echo "model: $* finished in $$((end - start)) s with status $$status"; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* failed, see $(MODEL_OUT)/$*.log"; exit 1; fi; \
	grep -q 'No error found' $(MODEL_OUT)/$*.log || { echo "model: $* gave no verdict"; exit 1; }
