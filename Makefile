# ============================================================================
# Makefile  TIF build, checks and hand-off views
# ============================================================================

SHELL := /bin/bash

.PHONY: all lint bench ci signoff signoff-early clean

all: place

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
-include scripts/layout_checks.mk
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

# The product's sign-off configuration, 1.125 GHz unless a grade is named
SIGNOFF_CONFIG := signoff/tif$(if $(GRADE),_$(GRADE)).toml

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The early check of the placed database
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(TIF_RESULTS)/3_place.def

# RELEASE=1 applies the release bars, under which nothing may be open.
# RECORD=1 writes the run's figures into runs/signoff.csv under the
# configuration's name.
SIGNOFF_FLAGS := -j 6 $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

# The whole sign-off of a product, then the project's own checks of what it
# does not measure. Its outline, macro places and pins are compared with
# those that release 1.3 left in doc/pins/abstract.txt. Every step runs,
# and the target fails if any of them failed. The views are built first,
# since sign-off compares the pin lists with the committed ones and builds
# nothing itself.
signoff: final
	$(MAKE) --no-print-directory -j 4 views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) SCAN_STAGE=6_final scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) sram-idle || status=1; \
	$(MAKE) mutant-proof || status=1; \
	$(MAKE) spare-reach || status=1; \
	$(MAKE) grade-lef-pins grade-lef-pins-bad || status=1; \
	$(MAKE) reset-paths reset-paths-bad || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/tif build/tif_* build/signoff
