# Layout targets and flat timing

# Final layouts and the sign-off reports of both levels
TARGETS_SLICE_DEF ?= build/slice/final.def
TARGETS_ENGINE_DEF ?= build/engine/final.def
TARGETS_SLICE_REPORT ?= build/signoff/slice/report.json
TARGETS_ENGINE_REPORT ?= build/signoff/engine/report.json
TARGETS_REVISION ?= base

.PHONY: check-targets flat-timing layout-checks
check-targets:
	$(PYTHON) scripts/check_targets.py layout --slice-def $(TARGETS_SLICE_DEF) --engine-def $(TARGETS_ENGINE_DEF) \
	  --slice-report $(TARGETS_SLICE_REPORT) --engine-report $(TARGETS_ENGINE_REPORT) --platform $(PLATFORM_DIR) \
	  --revision $(TARGETS_REVISION)

# Netlists and parasitics from the sign-off run of each level
# Empty parasitics folders time the netlists without wires, and the check then fails.
FLAT_DIR ?= build/own/flat
FLAT_SLICE_NETLIST ?= build/signoff/slice/layout/final.v
FLAT_ENGINE_NETLIST ?= build/signoff/engine/layout/final.v
FLAT_SLICE_PARASITICS ?= build/signoff/slice/parasitics
FLAT_ENGINE_PARASITICS ?= build/signoff/engine/parasitics
FLAT_SESSIONS := func_SS shift_SS func_FF shift_FF
FLAT_SDC_DIR ?= constraints

# Time one mode at one corner
$(FLAT_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	@echo "flat timing: $* of $(FLAT_ENGINE_NETLIST) and $(FLAT_SLICE_NETLIST)"
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_SDC=$(FLAT_SDC_DIR)/engine_$(word 1,$(subst _, ,$*)).sdc \
	FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_ENGINE_SPEF=$(if $(FLAT_ENGINE_PARASITICS),$(FLAT_ENGINE_PARASITICS)/$(word 2,$(subst _, ,$*)).spef) \
	FLAT_SLICE_SPEF=$(if $(FLAT_SLICE_PARASITICS),$(FLAT_SLICE_PARASITICS)/$(word 2,$(subst _, ,$*)).spef) \
	FLAT_REPORTS=$(FLAT_DIR) $(PNR_RUN) -log $@ scripts/flat_timing.tcl > /dev/null \
	  || { grep -h -m3 "^flat error\|Error" $@; exit 1; }

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).log)
	$(PYTHON) scripts/check_targets.py flat $^

layout-checks:
	$(MAKE) -k check-targets flat-timing

# Cells by unit and kind in the synthesised and routed netlists of both levels
CELLS_SLICE_SYNTH ?= build/slice/synth.v
CELLS_SLICE_FINAL ?= build/slice/final.v
CELLS_ENGINE_SYNTH ?= build/engine/synth.v
CELLS_ENGINE_FINAL ?= build/engine/final.v
CELLS_REPORT ?= build/own/cell_breakdown.rst

.PHONY: cell-breakdown
cell-breakdown:
	$(PYTHON) scripts/cell_breakdown.py --slice-synth $(CELLS_SLICE_SYNTH) --slice-final $(CELLS_SLICE_FINAL) \
	  --engine-synth $(CELLS_ENGINE_SYNTH) --engine-final $(CELLS_ENGINE_FINAL) --platform $(PLATFORM_DIR) \
	  --rst $(CELLS_REPORT)
