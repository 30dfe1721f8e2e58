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
# The metal revision sets these to its database and its patched RTL.
EQUIV_DATABASE ?= $(TIF_RESULTS)/$(EQUIV_STAGE).odb
EQUIV_RTL      ?= $(TIF_RTL)
# Edits of the netlist copy, and the RTL names of spare flops that a metal
# change turned into registers (written by the metal stage)
EQUIV_EDITS    ?= scripts/drop_spares.tcl
EQUIV_NAMES    ?=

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

.PHONY: equiv-inputs equiv-rtl equiv-gates eco-equiv eco-equiv-synth eco-equiv-gates eco-equiv-bad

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
	SCAN_DATABASE=$(EQUIV_DATABASE) SCAN_NETLIST=$(EQUIV_WORK)/netlist.v SCAN_EDIT="$(EQUIV_EDITS)" SPARE_NAMES=$(EQUIV_NAMES) \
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

# ----------------------------------------------------------------------------
# Metal revision
# ----------------------------------------------------------------------------

# The revision is proven in two steps. The patched RTL's own synthesis is
# proven against that RTL as base B's netlist is against rtl/, with the
# hints of that synthesis. The revision's routed netlist is then proven
# against the synthesized one register by register: every register of the
# patched RTL has the same name in both, since the spare flops that the
# change uses take the names of the registers they stand for. Equivalence
# of the routed netlist with the patched RTL follows from the two.
ECO_EQUIV_GATES := $(EQUIV_BUILD)/metal_gates

eco-equiv: eco-equiv-synth eco-equiv-gates
	@echo "the metal revision's routed netlist equals the patched RTL"

eco-equiv-synth: $(ECO_DESIGN) $(ECO_SYNTH)/tif.v
	$(MAKE) --no-print-directory equiv-rtl EQUIV_STAGE=eco_synth EQUIV_NETLIST=$(ECO_SYNTH)/tif.v \
		EQUIV_RTL="$(addprefix $(ECO_SOURCE)/,$(TIF_RTL))" EQUIV_STAGES=$(ECO_SYNTH)/stages

eco-equiv-gates: $(TIF_METAL_RESULTS)/6_final.odb $(ECO_SYNTH)/tif.v
	$(MAKE) --no-print-directory equiv-gates EQUIV_WORK_GATES=$(ECO_EQUIV_GATES) \
		EQUIV_DATABASE=$(TIF_METAL_RESULTS)/6_final.odb EQUIV_NAMES=$(TIF_METAL_RESULTS)/spare_names.txt

# One netlist against another, registers paired by name
EQUIV_WORK_GATES ?= $(EQUIV_BUILD)/gates

equiv-gates: $(EQUIV_DATABASE) $(ECO_SYNTH)/tif.v tools/eqcheck_gates_job.yaml
	rm -rf $(EQUIV_WORK_GATES)
	mkdir -p $(EQUIV_WORK_GATES)/in
	SCAN_DATABASE=$(EQUIV_DATABASE) SCAN_NETLIST=$(EQUIV_WORK_GATES)/netlist.v \
		SCAN_EDIT="scripts/drop_spares.tcl scripts/name_spares.tcl" SPARE_NAMES=$(EQUIV_NAMES) \
		$(LAYOUT_EXE) -exit -no_init scripts/scan_netlist.tcl > $(EQUIV_WORK_GATES)/netlist.log 2>&1 \
		|| { tail -20 $(EQUIV_WORK_GATES)/netlist.log; exit 1; }
	$(call equiv_cut_scan_out,$(EQUIV_WORK_GATES)/netlist.v,$(EQUIV_WORK_GATES)/in/netlist.v)
	$(call equiv_cut_scan_out,$(ECO_SYNTH)/tif.v,$(EQUIV_WORK_GATES)/in/golden.v)
	sed -e 's|@TOP@|$(EQUIV_TOP)|' \
		-e 's|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(EQUIV_LIBS)))|' \
		-e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' -e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
		tools/eqcheck_gates_job.yaml > $(EQUIV_WORK_GATES)/job.yaml
	cd $$(realpath $(EQUIV_WORK_GATES)) || exit 1; \
	start=$$(date +%s); \
	$(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	status=$$?; \
	echo $$status > status; \
	grep -E 'Verdict|diagnosis' equiv.log | sed -E 's/^(\[[^]]*\] ){3}//' | cut -c1-400; \
	echo "equivalence of $(EQUIV_DATABASE) with the synthesized netlist: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The bad case wires one input of the address compare to address bit 2 in
# place of bit 3, so a read of ERROR never returns or clears the new bit.
# The checker must find the difference (exit 1), not merely give no answer.
ECO_BAD_RESULTS := $(TIF_BUILD)/results/asap7/tif/metal_bad

eco-equiv-bad: $(TIF_RESULTS)/6_final.odb $(ECO_SYNTH)/tif.v $(ECO_CHANGE) flow/eco_metal.tcl
	mkdir -p $(ECO_BAD_RESULTS)
	sed 's/{A address3_n B address1_n}/{A address2_n B address1_n}/' $(ECO_CHANGE) > $(ECO_BAD_RESULTS)/change.tcl
	! cmp -s $(ECO_CHANGE) $(ECO_BAD_RESULTS)/change.tcl
	ECO_DATABASE=$(TIF_RESULTS)/6_final.odb ECO_RESULTS=$(ECO_BAD_RESULTS) ECO_CHANGE=$(ECO_BAD_RESULTS)/change.tcl \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) flow/eco_metal.tcl \
		> $(ECO_BAD_RESULTS)/eco_metal.log 2>&1 || { tail -20 $(ECO_BAD_RESULTS)/eco_metal.log; exit 1; }
	rm -f $(EQUIV_BUILD)/metal_bad/status
	-$(MAKE) --no-print-directory equiv-gates EQUIV_WORK_GATES=$(EQUIV_BUILD)/metal_bad \
		EQUIV_DATABASE=$(ECO_BAD_RESULTS)/6_1_fill.odb EQUIV_NAMES=$(ECO_BAD_RESULTS)/spare_names.txt
	@status=$$(cat $(EQUIV_BUILD)/metal_bad/status 2>/dev/null || echo none); \
		test "$$status" = 1 || { echo "eco-equiv-bad: exit $$status, not a difference"; exit 1; }
	@echo "equivalence rejects the ECO with a wrong connection"
