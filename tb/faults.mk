# Engine fault runs

FAULTS_DIR ?= build/faults
FAULTS_CHECKOUT ?= .
FAULTS_PERIOD ?= 1.25
FAULTS_RUNS := noc_reset_edge noc_reset_backlog noc_reset_short_reply core_reset_overlap core_reset_backlog \
	rebuild_wait_count rebuild_wait_union rebuild_four_pass scan_shift_assert both_resets

# Runs that fail on the present RTL, listed misses outside make bench-faults
FAULTS_MISSES := rebuild_third_pass
FAULTS_SOURCES := tb/tse_bench_pkg.sv tb/engine_faults_tb.sv
FAULTS_MODELS := $(wildcard tb/models/*.v)
FAULTS_RTL = $(addprefix $(FAULTS_CHECKOUT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAULTS_CHECKOUT)/designs/engine.json"))["files"]))'))
FAULTS_BINARY := $(FAULTS_DIR)/obj/engine_faults_tb

# Window before the core reset release, in core_clk cycles, in which a packet may still be processed
FAULTS_RELEASE_WINDOW ?= 2
FAULTS_OPTIONS = +period_ns=$(FAULTS_PERIOD) $(if $(FAULTS_RELEASE_WINDOW),+release_window=$(FAULTS_RELEASE_WINDOW))

.PHONY: bench-faults bench-faults-build bench-faults-misses

# Rebuild when the RTL list changes, so that a switch of checkout is never missed
$(FAULTS_DIR)/rtl.list: FORCE
	@mkdir -p $(@D)
	@echo '$(abspath $(FAULTS_RTL))' | cmp -s - $@ || echo '$(abspath $(FAULTS_RTL))' > $@

# Build with assertions on; a failed assertion stops the run with a nonzero exit
$(FAULTS_BINARY): $(FAULTS_SOURCES) $(FAULTS_MODELS) $(FAULTS_DIR)/rtl.list $(FAULTS_RTL)
	@test -n "$(FAULTS_RTL)" || { echo "bench-faults: no RTL files in $(FAULTS_CHECKOUT)/designs/engine.json"; exit 1; }
	@echo "bench-faults: building on $(FAULTS_CHECKOUT)"
	$(call SIM_ASSERT_BENCH,engine_faults_tb,$(FAULTS_DIR)/obj) $(FAULTS_RTL) $(FAULTS_MODELS) $(FAULTS_SOURCES) \
		> $(FAULTS_DIR)/build.log 2>&1 || { tail -n 30 $(FAULTS_DIR)/build.log; exit 1; }

bench-faults-build: $(FAULTS_BINARY)

# A run passes only with exit 0, BENCH PASS as its last line and no BENCH FAIL
define faults_loop
	@failed=""; \
	for run in $(1); do \
		log=$(FAULTS_DIR)/$$run.log; \
		start=$$(date +%s.%N); \
		$(FAULTS_BINARY) +test=$$run $(FAULTS_OPTIONS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf 'bench-faults: %-22s pass  %6.2f s  %s\n' $$run $$seconds "$$figures"; \
		else \
			printf 'bench-faults: %-22s FAIL  %6.2f s  exit %d  %s(%s)\n' $$run $$seconds $$status "$$figures" $$log; \
			grep -m 3 'BENCH FAIL\|$(SIM_FAILURE_LINES)' $$log; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-faults: failed:$$failed"; exit 1; fi; \
	echo "bench-faults: all $(words $(1)) runs pass"
endef

bench-faults: $(FAULTS_BINARY)
	$(call faults_loop,$(FAULTS_RUNS))

bench-faults-misses: $(FAULTS_BINARY)
	$(call faults_loop,$(FAULTS_MISSES))
