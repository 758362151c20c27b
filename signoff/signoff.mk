# Sign-off runs

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_FUNCTION := lock,design,bench,mutants

.PHONY: function-slice function-engine function

# Check the bench and its mutants at one level, in a folder of its own
function-slice function-engine:
	$(SIGNOFF) run signoff/$(@:function-%=%).toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out build/signoff/$@

function: function-slice function-engine
