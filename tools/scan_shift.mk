# ============================================================================
# scan_shift.mk  Scan shift simulation and scan equivalence
# ============================================================================

SIM_EXE      ?= $(shell command -v poppy)
EQUIV_EXE    ?= $(shell command -v eqcheck)
LAYOUT_EXE   ?= $(shell command -v laypnr)
FLOW_HOME    ?= /opt/orfs/flow

SCAN_RESULTS ?= $(TIF_BUILD)/results/asap7/tif/base
SCAN_STAGE   ?= 3_place
SCAN_BUILD   ?= $(TIF_BUILD)/scan
SCAN_THREADS ?= 3
SCAN_WORK    := $(SCAN_BUILD)/$(SCAN_STAGE)
SCAN_CHAINS  := $(SCAN_RESULTS)/$(if $(filter 2_% 3_%,$(SCAN_STAGE)),scan_chains.txt,scan_chains_cts.txt)

SCAN_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS  := $(addprefix $(SCAN_CELLS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) \
                $(SCAN_CELLS)/empty.v
SCAN_MACROS  := $(wildcard tb/macros/*.v)

.PHONY: scan-shift scan-shift-broken scan-equiv

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# $(1): folder, $(2): odb edit applied before the netlist is written
define scan_netlist
	mkdir -p $(1)
	SCAN_DATABASE=$(SCAN_RESULTS)/$(SCAN_STAGE).odb SCAN_NETLIST=$(1)/tif_scan.v \
		SCAN_EDIT=$(2) SCAN_CHAINS_FILE=$(SCAN_CHAINS) \
		$(LAYOUT_EXE) -exit -no_init scripts/scan_netlist.tcl > $(1)/netlist.log 2>&1 \
		|| { tail -20 $(1)/netlist.log; exit 1; }
endef

# The cell models exist for RVT only. Every threshold has the same function,
# so the simulation copy names the RVT cells.
define scan_sim_copy
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1)/tif_scan.v > $(1)/tif_scan_sim.v
endef

$(SCAN_WORK)/scan_chains.svh: $(SCAN_CHAINS)
	mkdir -p $(SCAN_WORK)
	awk '/^chain/ { length_of[$$2] = $$4; count++ } \
	     END { printf "localparam int CHAINS = %d;\nlocalparam int LENGTH [CHAINS] = '"'"'{", count; \
	           for (i = 0; i < count; i++) printf "%s%d", (i ? ", " : ""), length_of[i]; print "};" }' $< > $@

$(SCAN_WORK)/shift/tif_scan.v: $(SCAN_RESULTS)/$(SCAN_STAGE).odb scripts/scan_netlist.tcl
	$(call scan_netlist,$(SCAN_WORK)/shift,)

$(SCAN_WORK)/broken/tif_scan.v: $(SCAN_RESULTS)/$(SCAN_STAGE).odb scripts/scan_netlist.tcl tests/cases/scan_skipped_flop.tcl
	$(call scan_netlist,$(SCAN_WORK)/broken,tests/cases/scan_skipped_flop.tcl)

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

# $(1): folder holding the netlist
define scan_shift_run
	$(call scan_sim_copy,$(1))
	cd $(1) && $(SIM_EXE) sim -nospecify --threads $(SCAN_THREADS) -I $(abspath $(SCAN_WORK)) \
		tif_scan_sim.v $(abspath $(SCAN_MACROS)) $(SCAN_MODELS) $(abspath tests/scan_shift_tb.sv) \
		--top scan_shift_tb --seed 1 > shift.log 2>&1; echo $$? > shift.status
endef

scan-shift: $(SCAN_WORK)/shift/tif_scan.v $(SCAN_WORK)/scan_chains.svh tests/scan_shift_tb.sv
	$(call scan_shift_run,$(SCAN_WORK)/shift)
	grep -E '^chain|SCAN SHIFT' $(SCAN_WORK)/shift/shift.log
	test "$$(cat $(SCAN_WORK)/shift/shift.status)" = 0
	grep -q 'SCAN SHIFT PASS' $(SCAN_WORK)/shift/shift.log

# The broken netlist skips one flop of chain 0, so that chain alone must
# fail and every other chain must still pass.
scan-shift-broken: $(SCAN_WORK)/broken/tif_scan.v $(SCAN_WORK)/scan_chains.svh tests/scan_shift_tb.sv
	$(call scan_shift_run,$(SCAN_WORK)/broken)
	grep -E 'SCAN SHIFT' $(SCAN_WORK)/broken/shift.log
	test "$$(cat $(SCAN_WORK)/broken/shift.status)" != 0
	grep -q 'SCAN SHIFT FAIL: 1 of' $(SCAN_WORK)/broken/shift.log
	grep -Eq '^chain +0 .*bits wrong' $(SCAN_WORK)/broken/shift.log

# ----------------------------------------------------------------------------
# Equivalence with scan held off
# ----------------------------------------------------------------------------

# The synthesized netlist ties scan_out low and the scan netlist drives it
# from the chains, so both copies turn scan_out into a wire. The control
# rule is off because a synchronizer's first stage gains a reader at the
# next flop's SI, which scan_en holds off. The checker refuses links and
# inputs in its own folder, so it runs in the real path.
SCAN_EQUIV   = $(realpath $(SCAN_BUILD))/$(SCAN_STAGE)/equiv
SCAN_LIBS    = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
                 AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                 SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
               $(foreach macro,fakeram7_256x34 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
SCAN_CUT     = perl -0pe 's/,\s*scan_out\s*\)/)/; s/^\s*output\s+(\[\d+:0\]\s*)?scan_out;/  wire $$1scan_out;/m'
scan_space  := $(subst ,, )
scan_comma  := ,

scan-equiv: $(SCAN_WORK)/shift/tif_scan.v $(SCAN_RESULTS)/1_2_yosys.v
	mkdir -p $(SCAN_EQUIV)/in
	$(SCAN_CUT) $(SCAN_RESULTS)/1_2_yosys.v > $(SCAN_EQUIV)/in/golden.v
	$(SCAN_CUT) $(SCAN_WORK)/shift/tif_scan.v > $(SCAN_EQUIV)/in/scan.v
	printf '%s\n' \
		'input_paths: [in/golden.v, in/scan.v]' \
		'verilog_design1_top: tif' \
		'verilog_design2_top: tif' \
		'liberty_files: [$(subst $(scan_space),$(scan_comma)$(scan_space),$(strip $(SCAN_LIBS)))]' \
		'registers: paired' \
		'clock: [clk_core, clk_d2d, scan_clk]' \
		'constants: {scan_en: 0}' \
		'control_rule: off' \
		'report_json: report.json' \
		'threads: $(SCAN_THREADS)' \
		'budget_wall_s: 3600' > $(SCAN_EQUIV)/job.yaml
	cd $(SCAN_EQUIV) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep -E 'Verdict|EQUIVALENT|INCONCLUSIVE|difference' equiv.log | tail -5; exit $$status
