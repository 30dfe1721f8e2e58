# ============================================================================
# mutant_proof.mk  Proofs that surviving RTL mutants change no output
# ============================================================================

MUTANT_PROOF_BUILD   ?= $(TIF_BUILD)/mutant_proof
MUTANT_PROOF_TIMEOUT ?= 3600
MUTANT_PROOF_DIR     := tests/formal

# Instances held by the harness of each proof
mutant_proof_hold  := u_lookup u_inflight
mutant_proof_pairs := u_tracker
mutant_proof_open  := u_inflight
mutant_proof_slot  := u_summary
mutant_proof_avail := u_lookup u_tracker

MUTANT_PROOFS := hold pairs open slot avail

.PHONY: mutant-proof $(addprefix mutant-proof-,$(MUTANT_PROOFS)) test-mutant-proof

# $(1): proof, $(2): patch, $(3): folder, $(4): instances other than the proof's
# The basecase and induction of a proof run as two single-thread solvers.
define mutant_proof_run
	rm -rf $(3)
	mkdir -p $(3)/rtl
	cp $(TIF_RTL) $(3)/rtl/
	patch --quiet -p1 -d $(3) < $(MUTANT_PROOF_DIR)/$(2).patch
	python3 $(MUTANT_PROOF_DIR)/harness.py $(3)/rtl/tif.v $(3)/harness.v harness $(or $(4),$(mutant_proof_$(1)))
	cp $(MUTANT_PROOF_DIR)/mutant_$(1).sby $(3)/proof.sby
	cp $(MUTANT_PROOF_DIR)/*.v $(3)/
	(cd $(3) && timeout $(MUTANT_PROOF_TIMEOUT) sby -j 2 -f proof.sby > proof.log 2>&1); \
	status=$$?; \
	grep -E 'summary: (engine|successful|counterexample|failed)|DONE' $(3)/proof.log | cut -c1-200; \
	echo "$(2): exit $$status"; \
	echo $$status > $(3)/proof.status
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Held in-flight entry 0 (mutant 25): the hold is never what keeps the entry
# from being freed, so the mutant that drops it follows the RTL in every state.
# Tracker entry 9 (mutant 28): the pair bits that the mutant writes
# differently never change a completion, so every other register follows the
# RTL.
# Waiting gate of in-flight entry 9 left open (mutant 12): the vector reloads
# its own value whenever the gate's enable is low, so it matches the RTL's.
# Summary slot 2 (mutant 93): a free slot search that ends at slot 2 implies
# that the slot is free, so the fields load exactly as in the RTL.
# Tracker availability for a RINV of die 0 (mutant 19): the mutant's outputs
# differ only in the cycle after an allocation, and the lookup never reads
# them then because allocations come from TGT in a read slot.
mutant-proof: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%: $(TIF_RTL) $(wildcard $(MUTANT_PROOF_DIR)/*)
	$(call mutant_proof_run,$*,mutant_$*,$(MUTANT_PROOF_BUILD)/$*)
	test "$$(cat $(MUTANT_PROOF_BUILD)/$*/proof.status)" = 0

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Each case must fail, those marked below with a trace from reset.
# hold:  the hold rule without its empty-entry term, which a FILL that joins
#        an entry granted meanwhile breaks
# pairs: the pair bits of entry 0 stuck at one, which blocks completions
#        across buckets (trace)
# open:  the key gate of in-flight entry 9 left open, whose enable covers only
#        the loads (trace)
# slot:  slot 0 without its valid bit, which reloads a valid slot once all six
#        are taken (trace)
# avail: the tracker's availability claimed equal in every cycle, over the
#        tracker alone, since the table walk keeps the lookup from allocating
#        within any depth in reach (trace)
test-mutant-proof: $(TIF_RTL) $(wildcard $(MUTANT_PROOF_DIR)/*)
	$(call mutant_proof_run,hold,mutant_hold_bad,$(MUTANT_PROOF_BUILD)/hold_bad)
	test "$$(cat $(MUTANT_PROOF_BUILD)/hold_bad/proof.status)" != 0
	$(call mutant_proof_run,pairs,mutant_pairs_bad,$(MUTANT_PROOF_BUILD)/pairs_bad)
	test "$$(cat $(MUTANT_PROOF_BUILD)/pairs_bad/proof.status)" != 0
	grep -q 'summary: counterexample trace \[basecase\]' $(MUTANT_PROOF_BUILD)/pairs_bad/proof.log
	$(call mutant_proof_run,open,mutant_open_bad,$(MUTANT_PROOF_BUILD)/open_bad)
	test "$$(cat $(MUTANT_PROOF_BUILD)/open_bad/proof.status)" != 0
	grep -q 'summary: counterexample trace \[basecase\]' $(MUTANT_PROOF_BUILD)/open_bad/proof.log
	$(call mutant_proof_run,slot,mutant_slot_bad,$(MUTANT_PROOF_BUILD)/slot_bad)
	test "$$(cat $(MUTANT_PROOF_BUILD)/slot_bad/proof.status)" != 0
	grep -q 'summary: counterexample trace \[basecase\]' $(MUTANT_PROOF_BUILD)/slot_bad/proof.log
	$(call mutant_proof_run,avail,mutant_avail_bad,$(MUTANT_PROOF_BUILD)/avail_bad,u_tracker)
	test "$$(cat $(MUTANT_PROOF_BUILD)/avail_bad/proof.status)" != 0
	grep -q 'summary: counterexample trace \[basecase\]' $(MUTANT_PROOF_BUILD)/avail_bad/proof.log
