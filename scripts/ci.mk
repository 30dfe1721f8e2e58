# ============================================================================
# ci.mk  Placement gate and its failing case
# ============================================================================

PLACE_CHECK_BUILD ?= $(TIF_BUILD)/place_check
PLACE_CHECK_SDCS  ?= $(call TIF_MODE_SDC,func) $(call TIF_MODE_SDC,shift)
PLACE_CHECK_BAD   := tests/cases/place_bad

PLACE_CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
export PLACE_CHECK_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(PLACE_CHECK_LIB_DIR)/asap7sc7p5t_, \
                             AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                             OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                             SEQ_$(vt)_SS_nldm_220123.lib)) \
                           $(foreach macro,fakeram7_256x34 fakeram_256x64 fakeram7_256x32,$(PLACE_CHECK_LIB_DIR)/$(macro).lib)

.PHONY: check-place test-place-check

# $(1): constraints, $(2): database edit, $(3): log
define place_check
	PLACE_CHECK_DB=$(TIF_RESULTS)/3_place.odb PLACE_CHECK_SDC=$(1) PLACE_CHECK_EDIT=$(2) \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) scripts/check_place.tcl > $(3) 2>&1
endef

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

check-place: $(TIF_RESULTS)/3_place.odb scripts/check_place.tcl $(PLACE_CHECK_SDCS)
	mkdir -p $(PLACE_CHECK_BUILD)
	status=0; \
	for sdc in $(PLACE_CHECK_SDCS); do \
		log=$(PLACE_CHECK_BUILD)/$$(basename $$sdc .sdc).log; \
		$(call place_check,$$sdc,,$$log) || status=1; \
		grep -E '^(design|ok|FAIL|PLACE CHECK|        )' $$log || tail -20 $$log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------

# The bad case misspells a port in the constraints, opens one flop's clock
# and one cell's VDD, and moves three macros: onto a neighbour, off the M4
# tracks and past the core edge. Each must be reported.
test-place-check: $(TIF_RESULTS)/3_place.odb scripts/check_place.tcl $(wildcard $(PLACE_CHECK_BAD)/*)
	mkdir -p $(PLACE_CHECK_BUILD)
	! $(call place_check,$(PLACE_CHECK_BAD)/constraints.sdc,$(PLACE_CHECK_BAD)/edit.tcl,$(PLACE_CHECK_BUILD)/bad.log)
	grep -A2 'FAIL  constraints read' $(PLACE_CHECK_BUILD)/bad.log | grep -q "mesh_inv_vaild' not found"
	grep -q 'FAIL  There .* unconstrained endpoint' $(PLACE_CHECK_BUILD)/bad.log
	grep -A1 'FAIL  There is 1 unclocked register' $(PLACE_CHECK_BUILD)/bad.log | grep -q '/CLK'
	grep -A1 'FAIL  no two macros overlap' $(PLACE_CHECK_BUILD)/bad.log | grep -q 'u_way3.u_tag_ram.u_macro'
	grep -A1 'FAIL  every macro signal pin on a routing track' $(PLACE_CHECK_BUILD)/bad.log | grep -q 'u_summary.u_ram.u_macro'
	grep -A1 'FAIL  every macro inside the core' $(PLACE_CHECK_BUILD)/bad.log | grep -q 'u_way0.u_vec_ram.u_macro'
	grep -A1 'FAIL  .* supply pins on' $(PLACE_CHECK_BUILD)/bad.log | grep -q 'VDD open'
	@echo "place check rejects the bad case"
