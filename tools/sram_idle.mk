# ============================================================================
# sram_idle.mk  Bench runs with unknown idle macro read data
# ============================================================================

SIM_EXE           ?= $(shell command -v poppy)
SRAM_IDLE_BUILD   ?= $(TIF_BUILD)/sram_idle
SRAM_IDLE_THREADS ?= 4
SRAM_IDLE_SEEDS   ?= 1 2 3
SRAM_IDLE_RUNS    ?= workload collide set_conflict remote saturate presence broadcast \
                     config reset_core reset_link reset_both random
DESIGN_FILE       ?= design.json
SRAM_IDLE_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SRAM_IDLE_BENCH   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
SRAM_IDLE_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"].get("defines", [])))')
SRAM_IDLE_MACROS  := $(wildcard tb/macros/*.v)
SRAM_IDLE_PROBES  := $(SRAM_IDLE_BUILD)/registers.svh
SRAM_IDLE_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_IDLE_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

.PHONY: sram-idle sram-idle-broken

$(SRAM_IDLE_PROBES): $(SRAM_IDLE_RTL) scripts/register_list.py
	mkdir -p $(SRAM_IDLE_BUILD)
	python3 scripts/register_list.py --top tif --scope bench.dut --out $@ \
		--lib $(SRAM_IDLE_MACROS) --liberty $(SRAM_IDLE_LIBERTY) -- $(SRAM_IDLE_RTL)

# $(1): log, $(2): macro mode, $(3): bench run, $(4): seed
define sram_idle_run
	$(SIM_EXE) sim --threads $(SRAM_IDLE_THREADS) +incdir+$(SRAM_IDLE_BUILD) $(addprefix +define+,$(SRAM_IDLE_DEFINES)) \
		$(SRAM_IDLE_RTL) -v $(SRAM_IDLE_CELLS) $(SRAM_IDLE_MACROS) $(SRAM_IDLE_BENCH) tests/sram_idle_tb.sv \
		--top sram_idle_tb -G READ_UNKNOWN=$(2) --seed $(4) +test=$(3) +seed=$(4) \
		> $(1) 2>&1; echo $$? > $(1).status
endef

# ----------------------------------------------------------------------------
# Idle read data unknown
# ----------------------------------------------------------------------------

# Each run goes twice with the same seed: with read data held (mode 0) and
# unknown when idle or after a write (mode 1). Both must pass the bench. In
# mode 1 no qualified read and no valid output may be unknown, and no
# register or output may be unknown that is known in mode 0. Data registers
# without reset and unwritten queue slots are unknown in both modes, which
# the simulator's own line reports as SRAM-IDLE FAIL, so that line is not
# the verdict here.
sram-idle: $(SRAM_IDLE_PROBES) $(SRAM_IDLE_RTL) $(SRAM_IDLE_MACROS) $(SRAM_IDLE_BENCH) tests/sram_idle_tb.sv
	rm -rf $(SRAM_IDLE_BUILD)/runs
	mkdir -p $(SRAM_IDLE_BUILD)/runs
	status=0; \
	for seed in $(SRAM_IDLE_SEEDS); do \
	  for run in $(SRAM_IDLE_RUNS); do \
	    base=$(SRAM_IDLE_BUILD)/runs/$$run.$$seed; \
	    $(call sram_idle_run,$$base.hold.log,0,$$run,$$seed); \
	    $(call sram_idle_run,$$base.idle.log,1,$$run,$$seed); \
	    verdict=pass; \
	    for mode in hold idle; do \
	      test "$$(cat $$base.$$mode.log.status)" = 0 || verdict=fail; \
	      grep -q '^BENCH PASS' $$base.$$mode.log || verdict=fail; \
	    done; \
	    grep -q '^READ UNKNOWN' $$base.idle.log && verdict=fail; \
	    grep -qE '^PORT UNKNOWN \S+ valid high [1-9]' $$base.idle.log && verdict=fail; \
	    for kind in 'REGISTER TOOK X' 'PORT UNKNOWN'; do \
	      grep "^$$kind " $$base.hold.log | cut -d' ' -f1-4 | sort > $$base.hold.kind; \
	      grep "^$$kind " $$base.idle.log | cut -d' ' -f1-4 | sort > $$base.idle.kind; \
	      comm -13 $$base.hold.kind $$base.idle.kind >> $$base.only_idle_taken; \
	    done; \
	    test -s $$base.only_idle_taken && verdict=fail; \
	    grep '^REGISTER X UNTIL LOADED' $$base.hold.log | sort > $$base.hold.unloaded; \
	    grep '^REGISTER X UNTIL LOADED' $$base.idle.log | sort > $$base.idle.unloaded; \
	    comm -13 $$base.hold.unloaded $$base.idle.unloaded > $$base.only_idle; \
	    test -s $$base.only_idle && verdict=fail; \
	    printf '%-13s seed %s  %s  %s\n' $$run $$seed $$verdict \
	      "$$(grep -h '^SRAM-IDLE READ_UNKNOWN=1' $$base.idle.log || echo 'no verdict')"; \
	    test $$verdict = pass || status=1; \
	  done; \
	done; \
	cat $(SRAM_IDLE_BUILD)/runs/*.idle.log | grep -E '^(PORT|REGISTER TOOK|READ) ' \
	  | sed -E 's/ [0-9]+ samples.*| valid high.*//' | sort | uniq -c; \
	cat $(SRAM_IDLE_BUILD)/runs/*.only_idle $(SRAM_IDLE_BUILD)/runs/*.only_idle_taken; \
	exit $$status

# ----------------------------------------------------------------------------
# Broken case
# ----------------------------------------------------------------------------

# Macros that return unknown data on every read, enabled or not, must fail
# the bench and leave a control output unknown.
sram-idle-broken: $(SRAM_IDLE_PROBES) $(SRAM_IDLE_RTL) $(SRAM_IDLE_MACROS) $(SRAM_IDLE_BENCH) tests/sram_idle_tb.sv
	rm -rf $(SRAM_IDLE_BUILD)/broken
	mkdir -p $(SRAM_IDLE_BUILD)/broken
	$(call sram_idle_run,$(SRAM_IDLE_BUILD)/broken/workload.log,2,workload,1)
	grep -E '^(RESULT|BENCH|PORT|READ|SRAM-IDLE) ' $(SRAM_IDLE_BUILD)/broken/workload.log
	! grep -q '^BENCH PASS' $(SRAM_IDLE_BUILD)/broken/workload.log
	grep -q '^SRAM-IDLE FAIL' $(SRAM_IDLE_BUILD)/broken/workload.log
	grep -qE '^PORT UNKNOWN (mesh_(req|ack)_credit|mesh_(inv|rsp)_valid|d2d_rx_credit|d2d_tx_valid) ' \
		$(SRAM_IDLE_BUILD)/broken/workload.log
