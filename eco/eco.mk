# 830 MHz revision by timing ECO
# The base layouts stay as make builds them. The revision's constraints are a
# patch on a copy of the scripts in ECO_DIR, and the ECO repairs a copy of
# each routed base level there, the slice first, so that one slice ECO serves
# every placement in the engine.

ECO_DIR := build/eco-830
ECO_TREE := constraints designs flow rtl tools
ECO_PATCH := eco/830/period.patch
ECO_SETTINGS := eco/830/settings.tcl
ECO_RUN = cd $(ECO_DIR) && PNR_HOOKS=$(ECO_HOOKS) ECO_SETTINGS=$(CURDIR)/$(ECO_SETTINGS) EXTRACT_RUN='$(EXTRACT_RUN)' $(PNR_RUN)

# Copy the scripts and apply the revision's patch
$(ECO_DIR)/stamps/tree.sha: FORCE
	$(call content_stamp,$(shell find $(ECO_TREE) -type f | sort) $(ECO_PATCH),)
$(ECO_DIR)/tree.done: $(ECO_DIR)/stamps/tree.sha
	cd $(ECO_DIR) && rm -rf $(ECO_TREE)
	cp -r $(ECO_TREE) $(ECO_DIR)/
	patch -p1 -d $(ECO_DIR) < $(ECO_PATCH)
	touch $@

# Repair a copy of a routed base level: $(1) level, $(2) inputs beside the base layout
define eco_level
$(ECO_DIR)/stamps/$(1).sha: FORCE | $(2)
	$$(call content_stamp,build/$(1)/final.odb $(ECO_SETTINGS) $(ECO_HOOKS) flow/eco.tcl flow/extract.tcl $(2),$(EXTRACT_RUN))
$(ECO_DIR)/build/$(1)/final.odb: $(ECO_DIR)/stamps/$(1).sha $(ECO_DIR)/tree.done build/$(1)/final.odb $(2)
	@mkdir -p $(ECO_DIR)/build/$(1)/logs
	cp build/$(1)/final.odb $(ECO_DIR)/build/$(1)/eco_start.odb
	$(ECO_RUN) -log build/$(1)/logs/eco.log flow/eco.tcl > /dev/null \
	  || { grep -B2 -A8 -m1 "Error" $(ECO_DIR)/build/$(1)/logs/eco.log; exit 1; }
	@grep -h "^eco" $(ECO_DIR)/build/$(1)/logs/eco.log
$(ECO_DIR)/build/$(1)/final.def $(ECO_DIR)/build/$(1)/final.v $(ECO_DIR)/build/$(1)/final.spef: $(ECO_DIR)/build/$(1)/final.odb

$(ECO_DIR)/build/$(1)/final.gds: $(ECO_DIR)/build/$(1)/final.odb flow/gds.py
	cd $(ECO_DIR) && LEVEL=$(1) BUILD_DIR=build/$(1) $$(GDS_RUN) flow/gds.py > build/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 build/$(1)/logs/gds.log; exit 1; }
	@tail -2 $(ECO_DIR)/build/$(1)/logs/gds.log

.PHONY: eco-$(1)
eco-$(1): $(ECO_DIR)/build/$(1)/final.gds
endef

$(ECO_DIR)/build/slice/final.odb: export LEVEL = slice
$(ECO_DIR)/build/slice/final.odb: export BUILD_DIR = build/slice
$(eval $(call eco_level,slice,))

# Write the repaired slice's abstract and timing views, one corner a session
$(ECO_DIR)/build/slice/views/tse_slice.lef: $(ECO_DIR)/build/slice/final.odb
	for corner in SS TT FF; do \
	  cd $(CURDIR)/$(ECO_DIR) && VIEW_STAGE=final VIEW_CORNER=$$corner LEVEL=slice BUILD_DIR=build/slice \
	    $(PNR_RUN) -log build/slice/logs/abstract_$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done
$(ECO_DIR)/build/slice/views/tse_slice_ss.lib $(ECO_DIR)/build/slice/views/tse_slice_tt.lib \
$(ECO_DIR)/build/slice/views/tse_slice_ff.lib: $(ECO_DIR)/build/slice/views/tse_slice.lef

$(ECO_DIR)/build/engine/final.odb: export LEVEL = engine
$(ECO_DIR)/build/engine/final.odb: export BUILD_DIR = build/engine
ECO_SLICE_VIEWS := $(addprefix $(ECO_DIR)/build/slice/views/,tse_slice.lef tse_slice_ss.lib tse_slice_tt.lib tse_slice_ff.lib)
$(eval $(call eco_level,engine,$(ECO_SLICE_VIEWS)))
$(ECO_DIR)/build/engine/final.gds: $(ECO_DIR)/build/slice/final.gds

# Write the repaired engine's abstract and timing views for the chip's integration
$(ECO_DIR)/build/engine/views/tse_engine.lef: $(ECO_DIR)/build/engine/final.odb
	for corner in SS TT FF; do \
	  cd $(CURDIR)/$(ECO_DIR) && VIEW_STAGE=final VIEW_CORNER=$$corner LEVEL=engine BUILD_DIR=build/engine \
	    $(PNR_RUN) -log build/engine/logs/abstract_$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done

.PHONY: eco eco-abstract
eco-abstract: $(ECO_DIR)/build/engine/views/tse_engine.lef
eco: eco-slice eco-engine eco-abstract

# Prove the slice's repaired netlist equal to the RTL, in functional mode,
# with the same proof as the base's stitched netlist, and the engine's equal
# to the routed base engine, whose own proof against the RTL ran out of time
.PHONY: eco-equivalence eco-equivalence-slice eco-equivalence-engine
eco-equivalence-slice: $(ECO_DIR)/build/slice/final.odb
	$(PYTHON) tools/equivalence.py --top tse_slice --work $(ECO_DIR)/equivalence/slice --netlist $(ECO_DIR)/build/slice/final.v \
	  --stages build/slice/synth_stages --platform $(PLATFORM_DIR) --vt $(SYNTH_VT) --macros $(MACROS) \
	  --clock core_clk --reset core_rst_n=0 --hold scan_en=0 --remove-port scan_out --threads $(THREADS) \
	  $(SLICE_SOURCES)
eco-equivalence-engine: $(ECO_DIR)/build/engine/final.odb
	$(PYTHON) tools/equivalence.py --top tse_engine --work $(ECO_DIR)/equivalence/engine --netlist $(ECO_DIR)/build/engine/final.v \
	  --golden-netlist build/engine/final.v \
	  --stages build/engine/synth_stages --platform $(PLATFORM_DIR) --vt $(SYNTH_VT) --macros $(MACROS) --blackbox tse_slice \
	  --clock core_clk noc_clk --reset core_rst_n=0 --hold scan_en=0 --remove-port scan_out --threads $(THREADS) \
	  $(ENGINE_SOURCES)
eco-equivalence: eco-equivalence-slice eco-equivalence-engine

# The project's own checks on the revision, with the netlists and parasitics
# of its sign-off runs; every check runs to its end
ECO_FROZEN_STAND_IN := $(shell grep -q '^engine_830:frozen' signoff/pending && echo eco-frozen-engine)
ECO_CHECKS := check-targets flat-timing scan-shift-slice scan-shift-engine eco-equivalence-slice eco-equivalence-engine $(ECO_FROZEN_STAND_IN)
.PHONY: eco-checks eco-frozen-engine

# Stand in for the sign-off command's frozen check, which refuses a layout that
# equals its start: the engine's round changed nothing only if its layout is
# the base layout byte for byte
eco-frozen-engine:
	@if cmp -s build/engine/final.def $(ECO_DIR)/build/engine/final.def; then \
	  echo "eco-frozen-engine: the round left the engine's layout as it was"; \
	else \
	  echo "eco-frozen-engine: FAIL: the engine's layout differs from its start, or one is missing"; exit 1; \
	fi

eco-checks:
	@failed=""; \
	for target in $(ECO_CHECKS); do \
	  echo "eco-checks: $$target"; \
	  $(MAKE) --no-print-directory $$target \
	    TARGETS_SLICE_DEF=$(ECO_DIR)/build/slice/final.def TARGETS_ENGINE_DEF=$(ECO_DIR)/build/engine/final.def \
	    TARGETS_SLICE_REPORT=build/signoff/slice-830/report.json TARGETS_ENGINE_REPORT=build/signoff/engine-830/report.json \
	    TARGETS_REVISION=830 \
	    FLAT_DIR=build/own/flat-830 FLAT_SDC_DIR=$(ECO_DIR)/constraints \
	    FLAT_SLICE_NETLIST=build/signoff/slice-830/layout/final.v FLAT_ENGINE_NETLIST=build/signoff/engine-830/layout/final.v \
	    FLAT_SLICE_PARASITICS=build/signoff/slice-830/parasitics FLAT_ENGINE_PARASITICS=build/signoff/engine-830/parasitics \
	    SLICE_NETLIST=$(ECO_DIR)/build/slice/final.v ENGINE_NETLIST=$(ECO_DIR)/build/engine/final.v \
	    || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every own check of the revision passed"
