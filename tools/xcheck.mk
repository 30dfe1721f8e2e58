# ============================================================================
# xcheck.mk  Four-state check of control outputs after reset
# ============================================================================

SIM_EXE        ?= $(shell command -v poppy)
FLOW_HOME      ?= /opt/orfs/flow
XCHECK_BUILD   ?= $(TIF_BUILD)/xcheck
XCHECK_NETLIST ?= $(TIF_BUILD)/synth/tif.v
XCHECK_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_MACROS  := $(wildcard tb/macros/*.v)
XCHECK_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_MODELS  := $(addprefix $(XCHECK_CELLS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) \
                  $(XCHECK_CELLS)/empty.v

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-broken

xcheck: xcheck-rtl xcheck-netlist

# $(1): folder, $(2): design files
define xcheck_run
	mkdir -p $(1)
	$(SIM_EXE) sim $(2) $(XCHECK_MACROS) tests/xcheck_tb.sv --top xcheck_tb --seed 1 \
		> $(1)/xcheck.log 2>&1; echo $$? > $(1)/xcheck.status
	grep -E '^[0-9.]+ ns:|XCHECK' $(1)/xcheck.log || tail -20 $(1)/xcheck.log
endef

# ----------------------------------------------------------------------------
# RTL and synthesized netlist
# ----------------------------------------------------------------------------

xcheck-rtl: $(XCHECK_RTL) $(XCHECK_MACROS) tests/xcheck_tb.sv
	$(call xcheck_run,$(XCHECK_BUILD)/rtl,$(XCHECK_RTL))
	test "$$(cat $(XCHECK_BUILD)/rtl/xcheck.status)" = 0
	grep -q 'XCHECK PASS' $(XCHECK_BUILD)/rtl/xcheck.log

# The cell models exist for RVT only, and every threshold has the same
# function, so the simulation copy names the RVT cells.
xcheck-netlist: $(XCHECK_NETLIST) $(XCHECK_MACROS) tests/xcheck_tb.sv
	mkdir -p $(XCHECK_BUILD)/netlist
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(XCHECK_NETLIST) > $(XCHECK_BUILD)/netlist/tif_sim.v
	$(call xcheck_run,$(XCHECK_BUILD)/netlist,-nospecify $(XCHECK_BUILD)/netlist/tif_sim.v $(XCHECK_MODELS))
	test "$$(cat $(XCHECK_BUILD)/netlist/xcheck.status)" = 0
	grep -q 'XCHECK PASS' $(XCHECK_BUILD)/netlist/xcheck.log

# ----------------------------------------------------------------------------
# Broken case
# ----------------------------------------------------------------------------

# A copy of the RTL with mesh_inv_valid left without a reset must fail on
# that output alone.
xcheck-broken: $(XCHECK_RTL) tests/cases/xcheck_unreset_valid.patch tests/xcheck_tb.sv
	rm -rf $(XCHECK_BUILD)/broken
	mkdir -p $(XCHECK_BUILD)/broken
	cp --parents $(XCHECK_RTL) $(XCHECK_BUILD)/broken
	patch -s -p1 -d $(XCHECK_BUILD)/broken < tests/cases/xcheck_unreset_valid.patch
	$(call xcheck_run,$(XCHECK_BUILD)/broken,$(addprefix $(XCHECK_BUILD)/broken/,$(XCHECK_RTL)))
	test "$$(cat $(XCHECK_BUILD)/broken/xcheck.status)" != 0
	grep -q 'XCHECK FAIL' $(XCHECK_BUILD)/broken/xcheck.log
	! grep -E '^[0-9.]+ ns:' $(XCHECK_BUILD)/broken/xcheck.log | grep -v mesh_inv_valid
