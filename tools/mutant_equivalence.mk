# ============================================================================
# mutant_equivalence.mk  Proof that an RTL mutant changes no output
# ============================================================================

MUTANT         ?=
MUTANT_PATCH   := tests/cases/$(MUTANT).patch
MUTANT_BUILD   ?= $(TIF_BUILD)/mutant_equiv
MUTANT_WORK    := $(MUTANT_BUILD)/$(MUTANT)
MUTANT_THREADS := 4
MUTANT_BUDGET  ?= 1800
MUTANT_CYCLES  := 4
MUTANT_RESETS  := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(", ".join("%s: %d" % (r["port"], r["active"] == "high") for r in [d["reset"]] + d.get("more_resets", [])))')

.PHONY: mutant-equiv-inputs mutant-equiv

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The mutant is synthesized from a patched copy of the RTL, and the frozen
# RTL is the reference. Synthesis is held to the thread count of this check.
# The checker refuses a path through a link and inputs in its own folder,
# so every input goes to in/ below the folder it runs in.
mutant-equiv-inputs: $(MUTANT_PATCH) $(TIF_RTL) $(SYNTH_TCL) $(TIF_SDC) tools/eqcheck_mutant.yaml
	@test -n "$(MUTANT)" || { echo "mutant-equiv: name a patch of tests/cases with MUTANT="; exit 1; }
	rm -rf $(MUTANT_WORK)
	mkdir -p $(MUTANT_WORK)/rtl $(MUTANT_WORK)/synth $(MUTANT_WORK)/in
	cp $(TIF_RTL) $(MUTANT_WORK)/rtl/
	patch --quiet -p1 -d $(MUTANT_WORK) < $(MUTANT_PATCH)
	! diff -q -r rtl $(MUTANT_WORK)/rtl > /dev/null

	FLOW_HOME=$(FLOW_HOME) $(SYNTH_EXE) \
		-e 'rename set_thread_count synth_thread_count' \
		   'proc set_thread_count {count} {synth_thread_count $(MUTANT_THREADS)}' \
		   'set argv [list $(MUTANT_WORK)/synth/tif.v $(TIF_SDC) $(MUTANT_WORK)/synth $(addprefix $(MUTANT_WORK)/,$(TIF_RTL))]' \
		   'source $(SYNTH_TCL)' > $(MUTANT_WORK)/synth.log 2>&1 \
		|| { tail -20 $(MUTANT_WORK)/synth.log; exit 1; }
	cp $(MUTANT_WORK)/synth/tif.v $(MUTANT_WORK)/in/netlist.v
	cp -r $(MUTANT_WORK)/synth/stages $(MUTANT_WORK)/in/stages

	$(SYNTH_EXE) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_MACRO_LIBS)) \
		--findings $(MUTANT_WORK)/in/ref.findings \
		-o $(MUTANT_WORK)/in/ref.v $(TIF_RTL) > $(MUTANT_WORK)/ref.log 2>&1 \
		|| { tail -20 $(MUTANT_WORK)/ref.log; exit 1; }

	sed -e 's|@TOP@|$(EQUIV_TOP)|' \
		-e 's|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(EQUIV_LIBS)))|' \
		-e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' -e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' \
		-e 's|@RESETS@|$(MUTANT_RESETS)|' -e 's|@RESET_CYCLES@|$(MUTANT_CYCLES)|' \
		-e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@BUDGET@|$(MUTANT_BUDGET)|' \
		tools/eqcheck_mutant.yaml > $(MUTANT_WORK)/job.yaml

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The claim is on the ports alone: registers are free, and the stages only
# guide the search. Only exit 0 is a proof.
mutant-equiv: mutant-equiv-inputs
	cd $$(realpath $(MUTANT_WORK)) || exit 1; \
	start=$$(date +%s); \
	$(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	status=$$?; \
	grep -E 'Verdict|diagnosis' equiv.log | sed -E 's/^(\[[^]]*\] ){3}//' | cut -c1-400; \
	echo "equivalence of $(MUTANT) with the RTL: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
