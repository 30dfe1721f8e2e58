# ============================================================================
# xcheck.mk  Four-state check of control outputs after reset
# ============================================================================

SIM_EXE        ?= $(shell command -v poppy)
FLOW_HOME      ?= /opt/orfs/flow
XCHECK_BUILD   ?= $(TIF_BUILD)/xcheck
XCHECK_NETLIST ?= $(TIF_BUILD)/synth/tif.v
DESIGN_FILE    ?= design.json
XCHECK_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
XCHECK_MACROS  := $(wildcard tb/macros/*.v)
XCHECK_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_MODELS  := $(addprefix $(XCHECK_CELLS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) \
                  $(XCHECK_CELLS)/empty.v

XCHECK_GATE_MODEL := $(XCHECK_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-broken xcheck-broken-gate

xcheck: xcheck-rtl xcheck-netlist

# The gated clocks to check are listed from the synthesized netlist, whose
# gate instances carry the RTL's hierarchical names.
# $(1): folder, $(2): rtl or netlist
define xcheck_gates
	mkdir -p $(1)
	python3 scripts/gate_list.py --netlist $(XCHECK_NETLIST) --scope xcheck_tb.dut --style $(2) \
		--out $(1)/xcheck_gates.svh
endef

# $(1): folder, $(2): design files
define xcheck_run
	mkdir -p $(1)
	$(SIM_EXE) sim $(2) $(XCHECK_MACROS) +incdir+$(1) tests/xcheck_tb.sv --top xcheck_tb --seed 1 \
		> $(1)/xcheck.log 2>&1; echo $$? > $(1)/xcheck.status
	grep -E '^[0-9.]+ ns:|XCHECK' $(1)/xcheck.log || tail -20 $(1)/xcheck.log
endef

# ----------------------------------------------------------------------------
# RTL and synthesized netlist
# ----------------------------------------------------------------------------

xcheck-rtl: $(XCHECK_RTL) $(XCHECK_MACROS) $(XCHECK_NETLIST) tests/xcheck_tb.sv scripts/gate_list.py
	$(call xcheck_gates,$(XCHECK_BUILD)/rtl,rtl)
	$(call xcheck_run,$(XCHECK_BUILD)/rtl,$(XCHECK_RTL) -v $(XCHECK_GATE_MODEL))
	test "$$(cat $(XCHECK_BUILD)/rtl/xcheck.status)" = 0
	grep -q 'XCHECK PASS' $(XCHECK_BUILD)/rtl/xcheck.log

# The cell models exist for RVT only, and every threshold has the same
# function, so the simulation copy names the RVT cells.
xcheck-netlist: $(XCHECK_NETLIST) $(XCHECK_MACROS) tests/xcheck_tb.sv scripts/gate_list.py
	$(call xcheck_gates,$(XCHECK_BUILD)/netlist,netlist)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(XCHECK_NETLIST) > $(XCHECK_BUILD)/netlist/tif_sim.v
	$(call xcheck_run,$(XCHECK_BUILD)/netlist,-nospecify $(XCHECK_BUILD)/netlist/tif_sim.v $(XCHECK_MODELS))
	test "$$(cat $(XCHECK_BUILD)/netlist/xcheck.status)" = 0
	grep -q 'XCHECK PASS' $(XCHECK_BUILD)/netlist/xcheck.log

# ----------------------------------------------------------------------------
# Broken case
# ----------------------------------------------------------------------------

# A copy of the RTL with mesh_inv_valid left without a reset must fail on
# that output alone.
xcheck-broken: $(XCHECK_RTL) $(XCHECK_NETLIST) tests/cases/xcheck_unreset_valid.patch tests/xcheck_tb.sv
	rm -rf $(XCHECK_BUILD)/broken
	mkdir -p $(XCHECK_BUILD)/broken
	cp --parents $(XCHECK_RTL) $(XCHECK_BUILD)/broken
	patch -s -p1 -d $(XCHECK_BUILD)/broken < tests/cases/xcheck_unreset_valid.patch
	$(call xcheck_gates,$(XCHECK_BUILD)/broken,rtl)
	$(call xcheck_run,$(XCHECK_BUILD)/broken,$(addprefix $(XCHECK_BUILD)/broken/,$(XCHECK_RTL)) -v $(XCHECK_GATE_MODEL))
	test "$$(cat $(XCHECK_BUILD)/broken/xcheck.status)" != 0
	grep -q 'XCHECK FAIL' $(XCHECK_BUILD)/broken/xcheck.log
	! grep -E '^[0-9.]+ ns:' $(XCHECK_BUILD)/broken/xcheck.log | grep -v mesh_inv_valid

# A copy of the RTL whose acknowledgment gate is enabled by a register
# without a reset must fail on that gate's clock alone.
xcheck-broken-gate: $(XCHECK_RTL) $(XCHECK_NETLIST) tests/cases/xcheck_unknown_enable.patch tests/xcheck_tb.sv
	rm -rf $(XCHECK_BUILD)/broken_gate
	mkdir -p $(XCHECK_BUILD)/broken_gate
	cp --parents $(XCHECK_RTL) $(XCHECK_BUILD)/broken_gate
	patch -s -p1 -d $(XCHECK_BUILD)/broken_gate < tests/cases/xcheck_unknown_enable.patch
	$(call xcheck_gates,$(XCHECK_BUILD)/broken_gate,rtl)
	$(call xcheck_run,$(XCHECK_BUILD)/broken_gate,$(addprefix $(XCHECK_BUILD)/broken_gate/,$(XCHECK_RTL)) -v $(XCHECK_GATE_MODEL))
	test "$$(cat $(XCHECK_BUILD)/broken_gate/xcheck.status)" != 0
	grep -q 'XCHECK FAIL' $(XCHECK_BUILD)/broken_gate/xcheck.log
	grep -E '^[0-9.]+ ns:' $(XCHECK_BUILD)/broken_gate/xcheck.log | grep -q u_ack_gate
	! grep -E '^[0-9.]+ ns:' $(XCHECK_BUILD)/broken_gate/xcheck.log | grep -v u_ack_gate
