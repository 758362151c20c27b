# Scan shift and four-state reset checks

SLICE_NETLIST ?= build/slice/final.v
ENGINE_NETLIST ?= build/engine/final.v
SCAN_CHAIN_LIMIT ?= 500
SCAN_TIMEOUT ?= 1800
FOUR_STATE_TIMEOUT ?= 600
FOUR_STATE_DIR := build/own/four_state
CHECK_MODELS = $(wildcard tb/models/*.v)
CHECK_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
ENGINE_RTL ?= $(call design_files,engine)
SLICE_RTL ?= $(call design_files,slice)

.PHONY: scan-shift-slice scan-shift-engine four-state simulation-checks

# Stop early on a netlist that is not there yet
define need_netlists
	@for file in $(1); do \
	  test -f $$file || { echo "$@: FAIL: no netlist $$file (before routing, pass SLICE_NETLIST=build/slice/6_stitch.v ENGINE_NETLIST=build/engine/6_stitch.v)"; exit 1; }; \
	done
endef

# Trace every chain of a level and shift a pattern through all of them at once
scan-shift-slice:
	$(call need_netlists,$(SLICE_NETLIST))
	@echo "$@: $(SLICE_NETLIST)"
	@SCAN_SIM='$(SIM_SCAN_COMMAND)' python3 scripts/scan_shift.py check --level slice \
	  --netlist $(SLICE_NETLIST) --platform $(CHECK_PLATFORM) --models tb/models \
	  --testbench tb/checks/scan_slice_tb.sv --work build/own/scan_slice \
	  --limit $(SCAN_CHAIN_LIMIT) --timeout $(SCAN_TIMEOUT)

scan-shift-engine:
	$(call need_netlists,$(ENGINE_NETLIST) $(SLICE_NETLIST))
	@echo "$@: $(ENGINE_NETLIST) with $(SLICE_NETLIST) under each slice"
	@SCAN_SIM='$(SIM_SCAN_COMMAND)' python3 scripts/scan_shift.py check --level engine \
	  --netlist $(ENGINE_NETLIST) --slice-netlist $(SLICE_NETLIST) --platform $(CHECK_PLATFORM) \
	  --models tb/models --testbench tb/checks/scan_engine_tb.sv --work build/own/scan_engine \
	  --limit $(SCAN_CHAIN_LIMIT) --timeout $(SCAN_TIMEOUT)

# Run one reset bench from X: $(1) name, $(2) top, $(3) files, $(4) options
# A run passes on exit 0 with its PASS line and no error in its log.
define four_state_run
	@printf '%s\n' $(abspath $(3)) > $(FOUR_STATE_DIR)/$(1).f
	@log=$(FOUR_STATE_DIR)/$(1).log; start=$$(date +%s.%N); \
	status=0; \
	for file in $(3); do test -f $$file || { echo "missing file $$file" >> $$log; status=2; }; done; \
	if [ $$status -eq 0 ]; then \
	  timeout $(FOUR_STATE_TIMEOUT) $(SIM_CHECK_RUN) $(4) $(call SIM_CHECK_FILES,$(FOUR_STATE_DIR)/$(1).f,$(2)) \
	    >> $$log 2>&1; status=$$?; \
	fi; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	grep -h "four-state" $$log | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && grep -q ": PASS" $$log && ! grep -q "ERROR" $$log; then \
	  echo "four-state $(1): pass ($$seconds s)"; \
	else \
	  [ $$status -ne 124 ] || echo "  timed out after $(FOUR_STATE_TIMEOUT) s"; \
	  grep -q "four-state" $$log || tail -n 20 $$log | sed 's/^/  /'; \
	  echo "four-state $(1): FAIL, exit $$status ($$seconds s, $$log)"; \
	  echo $(1) >> $(FOUR_STATE_DIR)/failed; \
	fi
endef

# Hold both resets for their minimum length from an unknown state, then watch the control outputs
four-state:
	@rm -rf $(FOUR_STATE_DIR)
	@mkdir -p $(FOUR_STATE_DIR)
	@python3 scripts/scan_shift.py cells --platform $(CHECK_PLATFORM) --models tb/models --out $(FOUR_STATE_DIR)/cells.v
	$(call four_state_run,engine_rtl,reset_engine_tb,$(ENGINE_RTL) $(CHECK_MODELS) tb/checks/reset_engine_tb.sv,)
	$(call four_state_run,slice_rtl,reset_slice_tb,$(SLICE_RTL) $(CHECK_MODELS) tb/checks/reset_slice_tb.sv,)
	$(call four_state_run,slice_netlist,reset_slice_tb,$(SLICE_NETLIST) $(FOUR_STATE_DIR)/cells.v \
	  $(CHECK_MODELS) tb/checks/reset_slice_tb.sv,$(SIM_CHECK_NETLIST))
	$(call four_state_run,engine_netlist,reset_engine_tb,$(ENGINE_NETLIST) $(SLICE_NETLIST) $(FOUR_STATE_DIR)/cells.v \
	  $(CHECK_MODELS) tb/checks/reset_engine_tb.sv,$(SIM_CHECK_NETLIST))
	@if [ -f $(FOUR_STATE_DIR)/failed ]; then echo "four-state: FAIL:" $$(cat $(FOUR_STATE_DIR)/failed); exit 1; fi
	@echo "four-state: PASS, every control output known after reset in all four runs"

# Run all three checks, each to its end
simulation-checks:
	@failed=""; \
	for target in scan-shift-slice scan-shift-engine four-state; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "simulation-checks: FAIL:$$failed"; exit 1; fi; \
	echo "simulation-checks: PASS"
