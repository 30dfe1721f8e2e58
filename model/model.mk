# ============================================================================
# model.mk  Protocol model checks
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off

MODELS        := tif_messages tif_pipeline
MODEL_MUTANTS := $(basename $(notdir $(wildcard tests/cases/model_*.patch)))

.PHONY: model model-check model-mutants
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin $(MODEL_BUILD)/mutant_%.m
model: model-check model-mutants
model-check: $(MODELS:%=$(MODEL_BUILD)/%.pass)
model-mutants: $(MODEL_MUTANTS:%=$(MODEL_BUILD)/%.caught)

# ----------------------------------------------------------------------------
# Models as written must find no error
# ----------------------------------------------------------------------------

# Rumur comes from Debian's rumur package, installed here when missing.
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || \
	  { apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E '^\s+[0-9]+ states, ' $(MODEL_BUILD)/$*.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "FAIL $* (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi
	@echo "PASS $*"
	@touch $@

# ----------------------------------------------------------------------------
# Each broken rule under tests/cases must be caught
# ----------------------------------------------------------------------------

# The patch names the model it breaks, and the copy is checked like the model.
# A timeout or a crash is a miss, so the verifier must report its error.
$(MODEL_BUILD)/mutant_%.m: tests/cases/%.patch model/tif_messages.m model/tif_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	patch --quiet -o - $$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $<) < $< > $@

$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/mutant_%.bin
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/mutant_$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qE 'error trace for|violated' $(MODEL_BUILD)/mutant_$*.log; then \
	    echo "MISS $* (exit $$status), see $(MODEL_BUILD)/mutant_$*.log"; exit 1; \
	  fi
	@grep -A2 'error trace for\|violated' $(MODEL_BUILD)/mutant_$*.log | grep -v '^--$$' | grep -v '^\s*$$' | head -2
	@echo "CAUGHT $*"
	@touch $@

$(MODEL_BUILD)/mutant_%.c: $(MODEL_BUILD)/mutant_%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<
