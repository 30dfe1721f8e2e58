# ============================================================================
# mutant_proof.mk  Proofs that two RTL mutants change no output
# ============================================================================

MUTANT_PROOF_BUILD   ?= $(TIF_BUILD)/mutant_proof
MUTANT_PROOF_TIMEOUT ?= 3600
MUTANT_PROOF_DIR     := tests/formal

# Instances held by the harness of each proof
mutant_proof_hold  := u_lookup u_inflight
mutant_proof_pairs := u_tracker

.PHONY: mutant-proof mutant-proof-hold mutant-proof-pairs test-mutant-proof

# $(1): proof, $(2): patch, $(3): folder
define mutant_proof_run
	rm -rf $(3)
	mkdir -p $(3)/rtl
	cp $(TIF_RTL) $(3)/rtl/
	patch --quiet -p1 -d $(3) < $(MUTANT_PROOF_DIR)/$(2).patch
	python3 $(MUTANT_PROOF_DIR)/harness.py $(3)/rtl/tif.v $(3)/harness.v harness $(mutant_proof_$(1))
	cp $(MUTANT_PROOF_DIR)/mutant_$(1).sby $(3)/proof.sby
	(cd $(3) && timeout $(MUTANT_PROOF_TIMEOUT) sby -f proof.sby > proof.log 2>&1); \
	status=$$?; \
	grep -E 'summary: (engine|successful|counterexample|failed)|DONE' $(3)/proof.log | cut -c1-200; \
	echo "$(2): exit $$status"; \
	echo $$status > $(3)/proof.status
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Held in-flight entry 0: the hold is never what keeps the entry from being
# freed, so the mutant that drops it follows the RTL in every state.
# Tracker entry 9: the pair bits that the mutant writes differently never
# change a completion, so every other register follows the RTL.
mutant-proof: mutant-proof-hold mutant-proof-pairs

mutant-proof-hold: $(TIF_RTL) $(wildcard $(MUTANT_PROOF_DIR)/*)
	$(call mutant_proof_run,hold,mutant_hold,$(MUTANT_PROOF_BUILD)/hold)
	test "$$(cat $(MUTANT_PROOF_BUILD)/hold/proof.status)" = 0

mutant-proof-pairs: $(TIF_RTL) $(wildcard $(MUTANT_PROOF_DIR)/*)
	$(call mutant_proof_run,pairs,mutant_pairs,$(MUTANT_PROOF_BUILD)/pairs)
	test "$$(cat $(MUTANT_PROOF_BUILD)/pairs/proof.status)" = 0

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------

# The hold rule is claimed without its empty-entry term, which a FILL that
# joins an entry granted meanwhile breaks, and the pair bits of entry 0 are
# stuck at one, which blocks completions across buckets. Both must fail, the
# second with a trace from reset.
test-mutant-proof: $(TIF_RTL) $(wildcard $(MUTANT_PROOF_DIR)/*)
	$(call mutant_proof_run,hold,mutant_hold_bad,$(MUTANT_PROOF_BUILD)/hold_bad)
	test "$$(cat $(MUTANT_PROOF_BUILD)/hold_bad/proof.status)" != 0
	$(call mutant_proof_run,pairs,mutant_pairs_bad,$(MUTANT_PROOF_BUILD)/pairs_bad)
	test "$$(cat $(MUTANT_PROOF_BUILD)/pairs_bad/proof.status)" != 0
	grep -q 'summary: counterexample trace \[basecase\]' $(MUTANT_PROOF_BUILD)/pairs_bad/proof.log
