# ============================================================================
# equivalence.mk  Equivalence of the RTL and the placed netlist
# ============================================================================

EQUIV_EXE     ?= $(shell command -v eqcheck)
EQUIV_STAGE   ?= 3_place
EQUIV_THREADS ?= 8
EQUIV_BUDGET  ?= 900
EQUIV_BUILD   ?= $(TIF_BUILD)/equiv
EQUIV_WORK    := $(EQUIV_BUILD)/$(EQUIV_STAGE)
EQUIV_STAGES  ?= $(TIF_SYNTH)/stages
EQUIV_DATABASE ?= $(TIF_RESULTS)/$(EQUIV_STAGE).odb
EQUIV_RTL      ?= $(TIF_RTL)
# Edits of the netlist copy
EQUIV_EDITS    ?= scripts/drop_spares.tcl

EQUIV_TOP     := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
EQUIV_CLOCKS  := $(shell python3 -c 'import json; print(", ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
EQUIV_MACROS  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# Scan is held off: scan_en stays at 0, and scan_out, which the RTL ties low
# and the stitched netlist drives from the chains, is taken off both designs.
# The unused spare cells, whose outputs are open, are left out of the netlist
# copy, since the checker takes a register that no port shows for a fault.
EQUIV_SCAN_OUT  := scan_out
EQUIV_CONSTANTS := scan_en: 0

EQUIV_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACRO_LIBS := $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_LIBS       := $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
                      AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      SEQ_$(vt)_SS_nldm_220123.lib)) $(EQUIV_MACRO_LIBS)
# The clock gate wrapper holds a kit cell, which the reference takes from
# its library.
EQUIV_GATE_LIB   := $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
equiv_space      := $(subst ,, )
equiv_comma      := ,

.PHONY: equiv-inputs equiv-rtl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its own folder,
# so every input goes to in/ below the folder it runs in.
# A netlist without scan_out among the ports, from $(1) into $(2)
equiv_cut_scan_out = perl -0pe 's/,\s*$(EQUIV_SCAN_OUT)\b(?=\s*[,)])//; s/^(\s*)output(\s+\[[^\]]*\])?\s+$(EQUIV_SCAN_OUT);/$$1wire$$2 $(EQUIV_SCAN_OUT);/m' \
		$(1) > $(2) && grep -Eq '^\s*wire(\s+\[[^]]*\])?\s+$(EQUIV_SCAN_OUT);' $(2)

# The candidate is a layout database, or with EQUIV_NETLIST a synthesized
# netlist.
EQUIV_NETLIST ?=
EQUIV_INPUT   := $(if $(EQUIV_NETLIST),$(EQUIV_NETLIST),$(EQUIV_DATABASE))

equiv-inputs: $(EQUIV_INPUT) $(TIF_SYNTH)/tif.v tools/eqcheck_job.yaml
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv-inputs: synthesis wrote no stages in $(EQUIV_STAGES)"; exit 1; }
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)/in

	$(if $(EQUIV_NETLIST),cp $(EQUIV_NETLIST) $(EQUIV_WORK)/netlist.v,\
	SCAN_DATABASE=$(EQUIV_DATABASE) SCAN_NETLIST=$(EQUIV_WORK)/netlist.v SCAN_EDIT="$(EQUIV_EDITS)" \
		$(LAYOUT_EXE) -exit -no_init scripts/scan_netlist.tcl > $(EQUIV_WORK)/netlist.log 2>&1 \
		|| { tail -20 $(EQUIV_WORK)/netlist.log; exit 1; })
	$(call equiv_cut_scan_out,$(EQUIV_WORK)/netlist.v,$(EQUIV_WORK)/in/netlist.v)

	$(SYNTH_EXE) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_GATE_LIB) $(EQUIV_MACRO_LIBS)) \
		--remove-port $(EQUIV_SCAN_OUT) --findings $(EQUIV_WORK)/in/ref.findings \
		-o $(EQUIV_WORK)/in/ref.v $(EQUIV_RTL) > $(EQUIV_WORK)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_WORK)/ref.log; exit 1; }
	cp -r $(EQUIV_STAGES) $(EQUIV_WORK)/in/stages

	sed -e 's|@TOP@|$(EQUIV_TOP)|' \
		-e 's|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(EQUIV_LIBS)))|' \
		-e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' -e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
		tools/eqcheck_job.yaml > $(EQUIV_WORK)/job.yaml

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof. Exit 2 means no answer and can hide a real fault.
equiv-rtl: equiv-inputs
	cd $$(realpath $(EQUIV_WORK)) || exit 1; \
	start=$$(date +%s); \
	$(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	status=$$?; \
	grep -E 'Verdict|diagnosis' equiv.log | sed -E 's/^(\[[^]]*\] ){3}//' | cut -c1-400; \
	echo "equivalence of $(EQUIV_STAGE) with the RTL: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
