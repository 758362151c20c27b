# Murphi models of the table protocol

# Keep the including makefile's default goal
model_saved_goal := $(.DEFAULT_GOAL)

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := table_messages probe_pipeline

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

# Generate, compile and run one checker. A run fails on any error found by
# the checker and on a run that passes the time limit.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating checker"
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$*.c $<
	@echo "model $*: compiling"
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking, limit $(MODEL_TIMEOUT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired|error\(s\) found|No error found" $(MODEL_BUILD)/$*.log || true; \
	echo "model $*: $$((end - start)) s, exit $$status"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time limit"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: PASS"

.DEFAULT_GOAL := $(model_saved_goal)
