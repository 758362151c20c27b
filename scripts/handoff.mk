# Hand-off to the chip team

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := ss tt ff

# Stop before any stage runs, since the engine would otherwise be rebuilt on
# the placed slice's views
ifneq ($(filter handoff handoff-830,$(MAKECMDGOALS)),)
ifneq ($(VIEW_STAGE),final)
$(error the hand-off needs the routed slice's views, not VIEW_STAGE=$(VIEW_STAGE))
endif
endif

# Write one corner's parasitics of a routed level, one session a corner
# OpenROAD's extraction writes them, as sign-off's does, since the router's own
# read the clock trunks with less coupling (tools/README.rst). ASAP7's rules
# hold one RC corner, so the three files carry the same wires; a kit with
# corner rules needs a rules file for each here.
# $(1) folder that holds the level's build/ ("" or $(ECO_DIR)/), $(2) level, $(3) design
define handoff_parasitics
$(1)build/$(2)/spef/$(3)_%.spef: $(1)build/$(2)/final.def flow/extract.tcl
	@mkdir -p $$(@D) $(1)build/$(2)/logs
	cd $(CURDIR)/$(1) && LEVEL=$(2) BUILD_DIR=build/$(2) EXTRACT_DEF=build/$(2)/final.def EXTRACT_SPEF=$(CURDIR)/$$@ \
	  $$(EXTRACT_RUN) flow/extract.tcl > $(CURDIR)/$(1)build/$(2)/logs/spef_$$*.log 2>&1 \
	  || { tail -20 $(1)build/$(2)/logs/spef_$$*.log; exit 1; }
	@grep -h "^extracted" $(1)build/$(2)/logs/spef_$$*.log
endef

$(eval $(call handoff_parasitics,,slice,tse_slice))
$(eval $(call handoff_parasitics,,engine,tse_engine))
$(eval $(call handoff_parasitics,$(ECO_DIR)/,slice,tse_slice))
$(eval $(call handoff_parasitics,$(ECO_DIR)/,engine,tse_engine))

# Products of the revision's rules that name no rule of their own
$(addprefix $(ECO_DIR)/build/engine/views/,tse_engine_ss.lib tse_engine_tt.lib tse_engine_ff.lib): \
  $(ECO_DIR)/build/engine/views/tse_engine.lef
$(addprefix $(ECO_DIR)/constraints/,engine_func.sdc engine_shift.sdc slice_func.sdc slice_shift.sdc engine_south_pins.txt): \
  $(ECO_DIR)/tree.done

# Files of a revision as name:source pairs
# $(1) folder that holds its build/, $(2) folder that holds its constraints/
handoff_files = \
  gds/tse_engine.gds:$(1)build/engine/final.gds \
  gds/tse_slice.gds:$(1)build/slice/final.gds \
  lef/tse_engine.lef:$(1)build/engine/views/tse_engine.lef \
  lef/tse_slice.lef:$(1)build/slice/views/tse_slice.lef \
  $(foreach design,tse_engine tse_slice,$(foreach corner,$(HANDOFF_CORNERS), \
    lib/$(design)_$(corner).lib:$(1)build/$(design:tse_%=%)/views/$(design)_$(corner).lib \
    spef/$(design)_$(corner).spef:$(1)build/$(design:tse_%=%)/spef/$(design)_$(corner).spef)) \
  netlist/tse_engine.v:$(1)build/engine/final.v \
  netlist/tse_slice.v:$(1)build/slice/final.v \
  $(foreach level,engine slice,$(foreach mode,func shift, \
    sdc/$(level)_$(mode).sdc:$(2)constraints/$(level)_$(mode).sdc)) \
  pins/engine_south_pins.txt:$(2)constraints/engine_south_pins.txt

HANDOFF_BASE := $(call handoff_files,,)

# The revision adds its ECO scripts and the figures of each round
HANDOFF_ECO_SCRIPTS := $(ECO_PATCH) $(ECO_SETTINGS) eco/eco.mk flow/eco.tcl flow/extract.tcl $(ECO_HOOKS) $(wildcard runs/eco_830_*.rst)
HANDOFF_830 := $(call handoff_files,$(ECO_DIR)/,$(ECO_DIR)/) $(foreach file,$(HANDOFF_ECO_SCRIPTS),eco_scripts/$(file):$(file))

handoff_sources = $(foreach pair,$(1),$(lastword $(subst :, ,$(pair))))
handoff_names = $(foreach pair,$(1),$(firstword $(subst :, ,$(pair))))

# Copy a revision's files into its folder and write its manifest
# $(1) folder name, $(2) name:source pairs
define handoff_write
	rm -rf $(HANDOFF_DIR)/$(1)
	@for pair in $(2); do \
	  install -D -m 644 $${pair#*:} $(HANDOFF_DIR)/$(1)/$${pair%%:*} || exit 1; \
	done
	$(PYTHON) scripts/handoff_manifest.py --revision $(1) --threads $(THREADS) $(HANDOFF_DIR)/$(1) $(call handoff_names,$(2))
endef

.PHONY: handoff handoff-830
handoff: $(call handoff_sources,$(HANDOFF_BASE))
	$(call handoff_write,base,$(HANDOFF_BASE))

handoff-830: $(call handoff_sources,$(HANDOFF_830))
	$(call handoff_write,830,$(HANDOFF_830))
