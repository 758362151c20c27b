# Sign-off runs

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: function-slice function-engine function

# Check the bench and its mutants at one level, in a folder of its own
function-slice function-engine:
	$(SIGNOFF) run signoff/$(@:function-%=%).toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out build/signoff/$@

function: function-slice function-engine

# Full sign-off of both levels from their layouts, then the project's own
# checks. The two revisions of a level run side by side, the slices first,
# since each engine run reads its slice's report; every step runs to its
# end, and a failure is listed at the end
SIGNOFF_FULL_CORES ?= 7
# A run's record check compares its figures with runs/signoff.csv. Recording
# them there is a step of its own, after a change that moves them:
# make signoff RECORD=1
SIGNOFF_RECORD := $(if $(RECORD),--record,)
.PHONY: signoff signoff-slice signoff-engine signoff-slice-830 signoff-engine-830 signoff-layouts signoff-slices signoff-engines
signoff-slice: build/slice/final.gds
	$(SIGNOFF) run signoff/slice.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_FULL_CORES) --out build/signoff/slice

signoff-engine: build/engine/final.gds
	$(SIGNOFF) run signoff/engine.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_FULL_CORES) --out build/signoff/engine

# The 830 MHz revision, after the timing ECO of each level
signoff-slice-830: eco-slice
	$(SIGNOFF) run signoff/slice_830.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_FULL_CORES) --out build/signoff/slice-830

signoff-engine-830: eco-engine
	$(SIGNOFF) run signoff/engine_830.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_FULL_CORES) --out build/signoff/engine-830

# Build every layout first, so that the runs side by side share no build step
signoff-layouts: build/slice/final.gds build/engine/final.gds eco
signoff-slices: signoff-slice signoff-slice-830
signoff-engines: signoff-engine signoff-engine-830

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-layouts || failed=" signoff-layouts"; \
	for target in signoff-slices signoff-engines; do \
	  echo "signoff: $$target"; \
	  $(MAKE) --no-print-directory -k -j 2 $$target || failed="$$failed $$target"; \
	done; \
	for target in layout-checks simulation-checks eco-checks; do \
	  echo "signoff: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"
