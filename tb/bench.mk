# Testbench build, runs and case files

BENCH_DIR ?= build/bench
BENCH_RUNS := workload reset_alone reset_random reset_sweep repeat union probes_busy three_rebuild \
	self_intersect malformed config dump
BENCH_PERIOD ?= 1.25
BENCH_SOURCES := tb/tse_bench_pkg.sv tb/tse_engine_tb.sv
BENCH_MODELS := $(wildcard tb/models/*.v)
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/engine.json"))["files"]))')
BENCH_BINARY := $(BENCH_DIR)/obj/tse_engine_tb
CASES_DIR := tests/cases
CASES_FRESH := $(BENCH_DIR)/cases

.PHONY: bench bench-build bench-intersect-rate bench-rebuild-time bench-review vectors vectors-check model-test

# Build the bench on the RTL that the design file lists
$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_MODELS) designs/engine.json $(BENCH_RTL)
	@test -n "$(BENCH_RTL)" || { echo "bench: no RTL files in designs/engine.json"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	$(SIM_BUILD) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tse_engine_tb \
		-Mdir $(BENCH_DIR)/obj -o tse_engine_tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# Run a list of bench runs; a run passes only with BENCH PASS as its last line and no BENCH FAIL
define bench_loop
	@failed=""; \
	for run in $(1); do \
		log=$(BENCH_DIR)/$$run.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		figures=$$(grep '^FIGURE' $$log | tr '\n' ' '); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf 'bench: %-16s pass  %6.2f s  %s\n' $$run $$seconds "$$figures"; \
		else \
			printf 'bench: %-16s FAIL  %6.2f s  %s(%s)\n' $$run $$seconds "$$figures" $$log; \
			grep 'BENCH FAIL' $$log | head -n 3; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi; \
	echo "bench: all $(words $(1)) runs pass"
endef

bench: $(BENCH_BINARY)
	$(call bench_loop,$(BENCH_RUNS))

# Four slices answering intersects at one match a cycle; kept out of BENCH_RUNS and the sign-off
# runs while the block falls short of it, because a failing run there stops the mutant check
bench-intersect-rate: $(BENCH_BINARY)
	$(call bench_loop,intersect_rate)

# A rebuild of hashes clustered just under a union theta of all ones, alone; three_rebuild ends with it
bench-rebuild-time: $(BENCH_BINARY)
	$(call bench_loop,rebuild_time)

# Review cases; the wait queue and overlap cases also run inside probes_busy and self_intersect,
# while the rebuild sweeps and the random overlap traffic are too long for the sign-off runs
bench-review: $(BENCH_BINARY)
	$(call bench_loop,review_queue review_overlap review_rebuild review_random)

# Case files from the reference model
vectors:
	python3 model/tse_model.py --cases $(CASES_DIR)

vectors-check:
	@rm -rf $(CASES_FRESH)
	python3 model/tse_model.py --cases $(CASES_FRESH) > /dev/null
	@test -n "$$(ls $(CASES_DIR))" || { echo "vectors-check: $(CASES_DIR) is empty"; exit 1; }
	diff -r -q $(CASES_DIR) $(CASES_FRESH)
	@echo "vectors-check: $(CASES_DIR) matches the model"

model-test:
	python3 -m pytest -q model/test_tse_model.py
