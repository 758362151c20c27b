# Lorcha-TSE build

-include tb/bench.mk
-include tb/faults.mk
-include model/model.mk
-include signoff/signoff.mk
-include scripts/layout_checks.mk
-include scripts/simulation_checks.mk
-include flow/picture.mk
include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

PYTHON ?= python3
IMAGE_RESIZE ?= convert
GDS_RUN ?= $(PYTHON_EXE)

.PHONY: FORCE
FORCE:

# Rewrite a stamp only when the hash of its inputs changes, so that stages
# follow content rather than dates
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Run one layout stage of a level
define layout_stage
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) BUILD_DIR=build/$(1) PNR_HOOKS=$(PNR_HOOKS) $(PNR_RUN) -log build/$(1)/logs/$(2).log flow/$(2).tcl \
	  > /dev/null || { grep -B2 -A8 -m1 "Error" build/$(1)/logs/$(2).log; exit 1; }
	@grep -h "^saved\|^chain\|Warning: .*flops\|^swapped\|setup_wns_ps\|^took\|^clocked" build/$(1)/logs/$(2).log || true
endef

# Sources
COMMON_RTL := rtl/common/tse_pkg.sv $(filter-out rtl/common/tse_pkg.sv,$(wildcard rtl/common/*.sv))
SLICE_SOURCES ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
ENGINE_SOURCES ?= $(COMMON_RTL) $(sort $(wildcard rtl/engine/*.sv)) rtl/slice/tse_slice.sv
MACROS := fakeram_256x128 fakeregfile_64x64

# Synthesis of a level: $(1) level, $(2) top, $(3) sources, $(4) black boxes
define synthesis
	@mkdir -p build/$(1)/logs
	rm -rf build/$(1)/synth_stages
	SYNTH_TOP=$(2) SYNTH_NETLIST=build/$(1)/synth.v SYNTH_REPORTS=build/$(1)/synth_reports \
	SYNTH_STAGES=build/$(1)/synth_stages SYNTH_THREADS=$(THREADS) SYNTH_VT='$(SYNTH_VT)' \
	SYNTH_MACROS='$(MACROS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_BLACKBOXES='$(4)' SYNTH_SOURCES='$(3)' SYNTH_SDC=constraints/$(1)_func.sdc \
	$(SYNTH_RUN) > build/$(1)/logs/synth.log 2>&1 || { tail -20 build/$(1)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" build/$(1)/logs/synth.log
endef

# Layout stages of a level, each with a checkpoint and a stamp of its inputs
# $(1) level, $(2) inputs of every stage, $(3) inputs of the floorplan
define level_stages
$(1)_SETTINGS := flow/common.tcl flow/package.tcl flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(2)

build/$(1)/stamps/floorplan.sha: build/$(1)/stamps/synth.sha $(3) FORCE | $(2)
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl $(3))
build/$(1)/stamps/pdn.sha: build/$(1)/stamps/floorplan.sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/pdn.tcl)
build/$(1)/stamps/tap.sha: build/$(1)/stamps/pdn.sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/tap.tcl)
build/$(1)/stamps/scan.sha: build/$(1)/stamps/tap.sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/scan_swap.tcl)
build/$(1)/stamps/gplace.sha: build/$(1)/stamps/scan.sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/global_place.tcl flow/$(1)/pins.tcl $(3))
build/$(1)/stamps/stitch.sha: build/$(1)/stamps/gplace.sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/scan_stitch.tcl $(wildcard flow/$(1)/scan_chains.tcl flow/$(1)/clock_branches.tcl) flow/$(1)/pins.tcl $(3))
build/$(1)/stamps/checks.sha: build/$(1)/stamps/stitch.sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/checks.tcl)
build/$(1)/stamps/place.sha: build/$(1)/stamps/stitch.sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/place.tcl $(PNR_HOOKS))
build/$(1)/stamps/cts.sha: build/$(1)/stamps/place.sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/cts.tcl $(wildcard flow/$(1)/cts.tcl flow/$(1)/clock_branches.tcl) flow/scan_order.tcl $(PNR_HOOKS))
build/$(1)/stamps/groute.sha: build/$(1)/stamps/cts.sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/global_route.tcl $(wildcard flow/$(1)/global_route.tcl) $(PNR_HOOKS))
build/$(1)/stamps/route.sha: build/$(1)/stamps/groute.sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/detail_route.tcl $(PNR_HOOKS))
build/$(1)/stamps/finish.sha: build/$(1)/stamps/route.sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/finish.tcl)
build/$(1)/stamps/gds.sha: build/$(1)/stamps/finish.sha FORCE
	$$(call content_stamp,$$< flow/gds.py $(2) $(if $(filter engine,$(1)),build/slice/final.gds))
build/$(1)/stamps/report.sha: build/$(1)/stamps/place.sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/report.tcl flow/picture.tcl)
build/$(1)/stamps/abstract.sha: build/$(1)/stamps/$$(if $$(filter final,$$(VIEW_STAGE)),finish,place).sha FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/abstract.tcl,$$(VIEW_STAGE))

build/$(1)/1_floorplan.odb: build/$(1)/stamps/floorplan.sha build/$(1)/synth.v
	$$(call layout_stage,$(1),floorplan)
build/$(1)/2_pdn.odb: build/$(1)/stamps/pdn.sha build/$(1)/1_floorplan.odb
	$$(call layout_stage,$(1),pdn)
build/$(1)/3_tap.odb: build/$(1)/stamps/tap.sha build/$(1)/2_pdn.odb
	$$(call layout_stage,$(1),tap)
build/$(1)/4_scan.odb: build/$(1)/stamps/scan.sha build/$(1)/3_tap.odb
	$$(call layout_stage,$(1),scan_swap)
build/$(1)/5_gplace.odb: build/$(1)/stamps/gplace.sha build/$(1)/4_scan.odb
	$$(call layout_stage,$(1),global_place)
build/$(1)/6_stitch.odb: build/$(1)/stamps/stitch.sha build/$(1)/5_gplace.odb
	$$(call layout_stage,$(1),scan_stitch)
build/$(1)/7_place.odb: build/$(1)/stamps/place.sha build/$(1)/6_stitch.odb
	$$(call layout_stage,$(1),place)
build/$(1)/8_cts.odb: build/$(1)/stamps/cts.sha build/$(1)/7_place.odb
	$$(call layout_stage,$(1),cts)
build/$(1)/9_groute.odb: build/$(1)/stamps/groute.sha build/$(1)/8_cts.odb
	$$(call layout_stage,$(1),global_route)
build/$(1)/10_route.odb: build/$(1)/stamps/route.sha build/$(1)/9_groute.odb
	$$(call layout_stage,$(1),detail_route)
build/$(1)/final.odb: build/$(1)/stamps/finish.sha build/$(1)/10_route.odb
	$$(call layout_stage,$(1),finish)
build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef: build/$(1)/final.odb

# Merge the cells' and macros' layouts into the routed layout
build/$(1)/final.gds: build/$(1)/stamps/gds.sha build/$(1)/final.def
	LEVEL=$(1) BUILD_DIR=build/$(1) $$(GDS_RUN) flow/gds.py > build/$(1)/logs/gds.log 2>&1 || { tail -20 build/$(1)/logs/gds.log; exit 1; }
	@tail -2 build/$(1)/logs/gds.log

build/$(1)/reports/place.txt: build/$(1)/stamps/report.sha build/$(1)/7_place.odb
	$$(call layout_stage,$(1),report)
	LEVEL=$(1) BUILD_DIR=build/$(1) $$(VIEWER_RUN) flow/picture.tcl > build/$(1)/logs/picture.log 2>&1
	$$(IMAGE_RESIZE) build/$(1)/reports/7_place.png -resize 480x -colors 16 build/$(1)/reports/place_small.png
	@cat $$@

# Check constraints, legality and supplies of the stitched level
build/$(1)/reports/checks.txt: build/$(1)/stamps/checks.sha build/$(1)/6_stitch.odb
	$$(call layout_stage,$(1),checks)
	@if grep -E "STA-0(354|363|364|365|366|367|471)" build/$(1)/logs/checks.log; then \
	  echo "FAIL: a constraint matches nothing"; exit 1; fi
	@grep "clean" build/$(1)/logs/checks.log > $$@

# Picture of the routed level for the runs folder
# The final DEF, since a DEF holds no soft blockage with a density
$(1)-picture: build/$(1)/final.def
	PICTURE_STAGE=final LEVEL=$(1) BUILD_DIR=build/$(1) $$(VIEWER_RUN) flow/picture.tcl > build/$(1)/logs/picture_route.log 2>&1
	$$(IMAGE_RESIZE) build/$(1)/reports/final.png -resize 480x -colors 32 runs/$(1)_route.png

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-finish $(1)-gds $(1)-picture
$(1)-cts: build/$(1)/8_cts.odb
$(1)-groute: build/$(1)/9_groute.odb
$(1)-route: build/$(1)/10_route.odb
$(1)-finish: build/$(1)/final.odb
$(1)-gds: build/$(1)/final.gds

.PHONY: $(1)-record $(1)-floorplan $(1)-pdn $(1)-tap $(1)-scan $(1)-gplace $(1)-stitch $(1)-place $(1)-report $(1)-check $(1)-checks
$(1)-floorplan: build/$(1)/1_floorplan.odb
$(1)-pdn: build/$(1)/2_pdn.odb
$(1)-tap: build/$(1)/3_tap.odb
$(1)-scan: build/$(1)/4_scan.odb
$(1)-gplace: build/$(1)/5_gplace.odb
$(1)-stitch: build/$(1)/6_stitch.odb
$(1)-place: build/$(1)/7_place.odb
$(1)-report: build/$(1)/reports/place.txt
$(1)-checks: build/$(1)/reports/checks.txt

# Add the placed level to the table of runs, with its picture: make slice-record RUN=name NOTE=text
$(1)-record: build/$(1)/reports/place.txt
	$(PYTHON) scripts/record_run.py --run "$$(RUN)" --level $(1) --build build/$(1) --note "$$(NOTE)"
	cp build/$(1)/reports/place_small.png runs/$(1)_place.png

# Hold the placed level to its floorplan and scan targets
$(1)-check: build/$(1)/6_stitch.odb
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def build/$(1)/6_stitch.def \
	  --settings flow/$(1)/settings.tcl --limits signoff/$(1).limits.toml --platform $(PLATFORM_DIR)
endef

# Slice
build/slice/stamps/synth.sha: FORCE
	$(call content_stamp,$(SLICE_SOURCES) constraints/slice_func.sdc $(SYNTH_SCRIPT),$(SYNTH_OPTIONS))
build/slice/synth.v: build/slice/stamps/synth.sha
	$(call synthesis,slice,tse_slice,$(SLICE_SOURCES),)

$(eval $(call level_stages,slice,,))

# Write the abstract and a timing view for each corner, one corner a session,
# from the routed slice, or from its placement for the early check in CI
VIEW_STAGE ?= final
build/slice/views/tse_slice.lef: build/slice/stamps/abstract.sha build/slice/$(VIEW_STAGE).odb
	for corner in SS TT FF; do \
	  VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$$corner LEVEL=slice BUILD_DIR=build/slice $(PNR_RUN) -log build/slice/logs/abstract_$$corner.log \
	    flow/abstract.tcl > /dev/null || exit 1; \
	done
build/slice/views/tse_slice_ss.lib build/slice/views/tse_slice_tt.lib build/slice/views/tse_slice_ff.lib: build/slice/views/tse_slice.lef

# Prove the stitched slice equal to its RTL, in functional mode
slice-equivalence: build/slice/6_stitch.odb
	$(PYTHON) tools/equivalence.py --top tse_slice --work build/slice/equivalence --netlist build/slice/6_stitch.v \
	  --stages build/slice/synth_stages --platform $(PLATFORM_DIR) --vt $(SYNTH_VT) --macros $(MACROS) \
	  --clock core_clk --reset core_rst_n=0 --hold scan_en=0 --remove-port scan_out --threads $(THREADS) \
	  $(SLICE_SOURCES)

.PHONY: slice-synth slice-abstract slice-equivalence ci-slice
slice-synth: build/slice/synth.v
slice-abstract: build/slice/views/tse_slice.lef
ci-slice: slice-checks slice-check slice-equivalence

# Early sign-off of each level's constraints and taps
.PHONY: slice-early engine-early
slice-early: build/slice/6_stitch.odb
	signoff run signoff/slice.toml --early build/slice/6_stitch.def
engine-early: build/engine/synth.v build/slice/views/tse_slice_ss.lib build/slice/views/tse_slice_tt.lib build/slice/views/tse_slice_ff.lib
	signoff run signoff/engine.toml --early build/engine/synth.v

# Continuous integration, cheapest first: the model and the case files, the
# fault runs, the bench and its mutants at both levels, the slice through global placement with
# its checks and proof, then the early sign-off of both levels
.PHONY: ci
ci:
	$(MAKE) model-test vectors-check bench-faults
	$(MAKE) -j 2 function SIGNOFF_CORES=7
	$(MAKE) ci-slice
	$(MAKE) slice-early engine-early VIEW_STAGE=7_place
	@echo "ci: every step passed"

# Engine, with the placed slice's abstract
build/engine/stamps/synth.sha: FORCE
	$(call content_stamp,$(ENGINE_SOURCES) constraints/engine_func.sdc $(SYNTH_SCRIPT),$(SYNTH_OPTIONS))
build/engine/synth.v: build/engine/stamps/synth.sha
	$(call synthesis,engine,tse_engine,$(ENGINE_SOURCES),tse_slice)

$(eval $(call level_stages,engine,build/slice/views/tse_slice.lef build/slice/views/tse_slice_ss.lib,constraints/engine_south_pins.txt))

.PHONY: engine-synth engine-abstract
engine-synth: build/engine/synth.v

# Write the engine's abstract and a timing view for each corner, one corner a
# session, for the chip's integration
build/engine/views/tse_engine.lef: build/engine/final.odb flow/abstract.tcl
	for corner in SS TT FF; do \
	  VIEW_STAGE=final VIEW_CORNER=$$corner LEVEL=engine BUILD_DIR=build/engine $(PNR_RUN) -log build/engine/logs/abstract_$$corner.log \
	    flow/abstract.tcl > /dev/null || exit 1; \
	done
build/engine/views/tse_engine_ss.lib build/engine/views/tse_engine_tt.lib build/engine/views/tse_engine_ff.lib: build/engine/views/tse_engine.lef
engine-abstract: build/engine/views/tse_engine.lef

-include eco/eco.mk
-include scripts/handoff.mk
