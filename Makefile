# ============================================================================
# Makefile  TIF build, checks and hand-off views
# ============================================================================

SHELL := /bin/bash

.PHONY: all lint bench ci signoff signoff-base signoff-early clean

all: place

# The metal revision's RTL is base B's frozen RTL with the patches of eco/
# applied. It must equal rtl/, which holds the function of release 1.3.
ECO_PATCHES := eco/discard_status.patch
ECO_SOURCE  := build/eco
ECO_DESIGN  := $(ECO_SOURCE)/design.json
ECO_SYNTH   := $(ECO_SOURCE)/synth
ECO_DEFINES := TIF_DISCARD_STATUS

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
-include tools/scan_shift.mk
-include tools/xcheck.mk
-include tools/sram_idle.mk
-include tools/equivalence.mk
-include tools/mutant_equivalence.mk
-include scripts/ci.mk
-include scripts/targets.mk
-include scripts/mutant_proof.mk
-include scripts/picture.mk
-include scripts/eco_checks.mk
-include scripts/reset_paths.mk

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The clock gate wrapper holds a kit cell, whose model is read as a library.
CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module tif scripts/lint.vlt $(RTL_FILES) tb/macros/*.v -v $(CELL_MODEL)

bench: eco-rtl
	signoff run signoff/tif_eco.toml --only lock,design,bench --out build/signoff/bench

# ----------------------------------------------------------------------------
# RTL of the metal-only revision
# ----------------------------------------------------------------------------

.PHONY: eco-rtl eco-synth eco-rtl-bad

BASE_B_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("base_b/design.json"))["files"]))')

eco-rtl: $(ECO_DESIGN)

$(ECO_DESIGN): base_b/design.json $(BASE_B_RTL) $(ECO_PATCHES) $(RTL_FILES)
	rm -rf $(ECO_SOURCE)/rtl
	mkdir -p $(ECO_SOURCE)
	cp -r base_b/rtl $(ECO_SOURCE)/rtl
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done
	diff -r $(ECO_SOURCE)/rtl rtl
	python3 -c 'import json, sys; design = json.load(open("base_b/design.json")); \
		design["files"] = [name.replace("base_b/", "$(ECO_SOURCE)/", 1) for name in design["files"]]; \
		design["bench"]["defines"] = sys.argv[1:]; \
		json.dump(design, open("$@", "w"), indent=2)' $(ECO_DEFINES)

# The bad case changes one added line of the patch, so that the patched copy
# differs from rtl/ by one assignment.
eco-rtl-bad:
	rm -rf $(ECO_SOURCE)/bad
	mkdir -p $(ECO_SOURCE)/bad
	cp -r base_b/rtl $(ECO_SOURCE)/bad/rtl
	sed 's/^+\( *discard_last <= \)discard;/+\11'"'"'b0;/' $(ECO_PATCHES) > $(ECO_SOURCE)/bad/change.patch
	! cmp -s $(ECO_PATCHES) $(ECO_SOURCE)/bad/change.patch
	patch -s -d $(ECO_SOURCE)/bad -p1 < $(ECO_SOURCE)/bad/change.patch
	! diff -r $(ECO_SOURCE)/bad/rtl rtl
	@echo "the revision's RTL check rejects the bad case"

eco-synth: $(ECO_SYNTH)/tif.v

$(ECO_SYNTH)/tif.v: $(ECO_DESIGN) tools/base_b/synth.tcl base_b/constraints/tif_func.sdc
	mkdir -p $(ECO_SYNTH)
	FLOW_HOME=$(FLOW_HOME) $(SYNTH_EXE) tools/base_b/synth.tcl $@ base_b/constraints/tif_func.sdc $(ECO_SYNTH) \
		$(addprefix $(ECO_SOURCE)/,$(RTL_FILES)) \
		> $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The early check of the placed database: base B's, or the grade's
signoff-early: place
	signoff run $(if $(GRADE),signoff/tif_$(GRADE).toml,signoff/tif.toml) --early $(TIF_RESULTS)/3_place.def

# RELEASE=1 applies the release bars, under which nothing may be open.
# RECORD=1 writes the run's figures into runs/signoff.csv under the
# configuration's name.
SIGNOFF_FLAGS := -j 6 $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

ifeq ($(GRADE),)

SIGNOFF_CONFIG := signoff/tif_eco.toml

# The whole sign-off of release 1.3, then the project's own checks of what it
# does not measure. Base B is rebuilt from base_b/ and must give its
# recorded hashes, the metal revision is made on it and must give those of
# run 26, and every check runs on the revision, the bad cases of the
# revision's own checks included. Every step runs, and the target fails if
# any of them failed. The views are built first, since sign-off compares the
# pin lists with the committed ones and builds nothing itself.
signoff: eco-metal metal-check eco-rtl eco-synth
	$(MAKE) --no-print-directory -j 4 VIEWS_FROM=metal views
	$(MAKE) --no-print-directory SPARE_DEF=$(TIF_METAL)/tif.def spare-map
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) TARGETS_STAGE=metal targets || status=1; \
	$(MAKE) SCAN_RESULTS=$(TIF_METAL_RESULTS) SCAN_STAGE=6_final SCAN_BUILD=$(TIF_BUILD)/scan_metal \
		scan-shift || status=1; \
	$(MAKE) DESIGN_FILE=$(ECO_DESIGN) XCHECK_NETLIST=$(ECO_SYNTH)/tif.v xcheck || status=1; \
	$(MAKE) DESIGN_FILE=$(ECO_DESIGN) sram-idle || status=1; \
	$(MAKE) mutant-proof || status=1; \
	$(MAKE) eco-components || status=1; \
	$(MAKE) eco-layers || status=1; \
	$(MAKE) eco-lef-pins || status=1; \
	$(MAKE) eco-equiv || status=1; \
	$(MAKE) eco-rtl-bad eco-lef-pins-bad eco-equiv-bad || status=1; \
	exit $$status

# Base B alone, as it was signed off before the revision, with a record of
# its own under the name tif-base
signoff-base: final pins
	status=0; \
	signoff run signoff/tif.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) SCAN_STAGE=6_final scan-shift || status=1; \
	$(MAKE) DESIGN_FILE=base_b/design.json xcheck || status=1; \
	$(MAKE) DESIGN_FILE=base_b/design.json sram-idle || status=1; \
	$(MAKE) TIF_RTL="$(BASE_B_RTL)" mutant-proof || status=1; \
	exit $$status

else

SIGNOFF_CONFIG := signoff/tif_$(GRADE).toml

# The whole sign-off of a speed grade, then the project's own checks, as
# for release 1.3. Its outline, macro places and pins are compared with
# those that release 1.3 left in doc/pins/abstract.txt.
signoff: final
	$(MAKE) --no-print-directory -j 4 views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) SCAN_STAGE=6_final scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) sram-idle || status=1; \
	$(MAKE) mutant-proof || status=1; \
	$(MAKE) SPARE_DEF=$(TIF_BUILD)/final/tif.def ECO_CHECKS=$(TIF_BUILD)/checks spare-reach || status=1; \
	$(MAKE) ECO_CHECKS=$(TIF_BUILD)/checks grade-lef-pins grade-lef-pins-bad || status=1; \
	exit $$status

endif

ci:
	bash .ci/run

clean:
	rm -rf build/tif build/tif_* build/signoff
