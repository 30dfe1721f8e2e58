# ============================================================================
# flow.mk  Layout targets from synthesis to the final views
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
FLOW_CORES  ?= 8

# Products
# Both products are built from rtl/ by this flow: the 1.125 GHz product by
# default, into build/tif, and with GRADE=1250 the 1.25 GHz grade, into
# build/tif_1250. Each reads one constraint file a mode and a settings file
# of its own (flow/grade_1125.mk or flow/grade_1250.mk).
# TIF_MODE_SDC gives a mode's constraints, as sign-off reads them.
ifeq ($(GRADE),)
TIF_BUILD    ?= build/tif
TIF_MODE_SDC  = constraints/tif_$(1).sdc
else
TIF_BUILD    ?= build/tif_$(GRADE)
TIF_MODE_SDC  = constraints/tif_$(GRADE)_$(1).sdc
endif
TIF_SPEED    := $(if $(GRADE),$(GRADE),1125)
TIF_SDC      := $(call TIF_MODE_SDC,func)
TIF_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

TIF_SYNTH   := $(TIF_BUILD)/synth
TIF_RESULTS := $(TIF_BUILD)/results/asap7/tif/base
TIF_REPORTS := $(TIF_BUILD)/reports/asap7/tif/base
TIF_FLOW_SDC := flow/tif_flow.sdc
export TIF_FUNC_SDC := $(CURDIR)/$(TIF_SDC)
export TIF_SHIFT_MODE_SDC := $(CURDIR)/$(call TIF_MODE_SDC,shift)
TIF_FLOORPLAN_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/macros.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/parasitics.tcl flow/scan_swap.tcl flow/grade_$(TIF_SPEED).mk
TIF_PLACE_SCRIPTS     := flow/place_pre.tcl $(TIF_TOOL_PLACE_SCRIPTS) flow/scan_stitch.tcl flow/scan_cone.tcl \
	flow/spares.tcl
TIF_CTS_SCRIPTS       := tools/repair.tcl flow/cts_pre.tcl flow/port_buffers.tcl flow/cts_post.tcl flow/scan_order.tcl flow/scan_cone.tcl flow/scan_clock.tcl flow/hold_report.tcl flow/modes.tcl flow/tif_flow_shift.sdc $(call TIF_MODE_SDC,shift)

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. Scan and gating cells are placed by their own steps, and DFFHQx4 has
# no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DC_ASAP7*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(TIF_BUILD) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(TIF_SYNTH)/tif.v \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	TIF_GRADE=$(TIF_SPEED) \
	$(LAYOUT_VARS)

.PHONY: synth floorplan place cts route final views pins eco check-floorplan test-floorplan-check \
	test-views-sdc-check

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(TIF_SYNTH)/tif.v

$(TIF_SYNTH)/tif.v: $(TIF_RTL) $(SYNTH_TCL) $(TIF_SDC)
	mkdir -p $(TIF_SYNTH)
	FLOW_HOME=$(FLOW_HOME) $(SYNTH_CMD) $@ $(TIF_SDC) $(TIF_SYNTH) $(TIF_RTL) \
		> $(TIF_SYNTH)/synth.log 2>&1 || { tail -20 $(TIF_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(TIF_SYNTH)/synth.log || true

# ----------------------------------------------------------------------------
# Floorplan, macros, taps and power grid
# ----------------------------------------------------------------------------

floorplan: $(TIF_RESULTS)/2_floorplan.def

$(TIF_RESULTS)/2_floorplan.odb: $(TIF_SYNTH)/tif.v $(TIF_SDC) $(TIF_FLOW_SDC) $(TIF_FLOORPLAN_SCRIPTS)
	mkdir -p $(TIF_RESULTS)
	cp $(TIF_SYNTH)/tif.v $(TIF_RESULTS)/1_2_yosys.v
	cp $(TIF_FLOW_SDC) $(TIF_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

$(TIF_RESULTS)/2_floorplan.def: $(TIF_RESULTS)/2_floorplan.odb
	DEF_DATABASE=$< DEF_FILE=$@ $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(TIF_RESULTS)/3_place.def $(TIF_REPORTS)/place_summary.rpt $(TIF_REPORTS)/place.png

$(TIF_RESULTS)/3_place.odb: $(TIF_RESULTS)/2_floorplan.odb $(TIF_PLACE_SCRIPTS)
	$(FLOW) do-place

$(TIF_RESULTS)/3_place.def: $(TIF_RESULTS)/3_place.odb
	DEF_DATABASE=$< DEF_FILE=$@ $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl

$(TIF_REPORTS)/place_summary.rpt: $(TIF_RESULTS)/3_place.odb flow/place_report.tcl
	mkdir -p $(TIF_REPORTS)
	PLACE_ODB=$< PLACE_SDC=$(TIF_FLOW_SDC) TIF_ROOT=$(CURDIR) PLACE_REPORT=$@ PLACE_BIN=5 PLACE_LAYERS=M2-M7 \
		FLOW_HOME=$(FLOW_HOME) $(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) \
		flow/place_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -h 'GRT-9041\|GRT-9042' $@.log >> $@ || true

$(TIF_REPORTS)/place.png: $(TIF_REPORTS)/place_summary.rpt flow/place_image.py
	python3 flow/place_image.py --cells $(TIF_REPORTS)/place_cells.csv \
		--demand $(TIF_REPORTS)/place_demand.csv \
		--placement-png $@ --demand-png $(TIF_REPORTS)/place_demand.png

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(TIF_RESULTS)/4_cts.odb $(TIF_REPORTS)/cts_summary.rpt

$(TIF_RESULTS)/4_cts.odb: $(TIF_RESULTS)/3_place.odb $(TIF_CTS_SCRIPTS)
	$(FLOW) do-cts

$(TIF_REPORTS)/cts_summary.rpt: $(TIF_RESULTS)/4_cts.odb flow/clock_report.tcl
	CLOCK_ODB=$< CLOCK_SDC=$(TIF_FLOW_SDC) TIF_ROOT=$(CURDIR) CLOCK_REPORT=$@ FLOW_HOME=$(FLOW_HOME) \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) flow/clock_report.tcl \
		> $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# ----------------------------------------------------------------------------
# Routing and final views
# ----------------------------------------------------------------------------

route: $(TIF_RESULTS)/5_route.odb

$(TIF_RESULTS)/5_route.odb: $(TIF_RESULTS)/4_cts.odb flow/modes.tcl
	$(FLOW) do-route

final: $(TIF_BUILD)/final/tif.def $(TIF_BUILD)/final/tif.gds

$(TIF_RESULTS)/6_final.odb: $(TIF_RESULTS)/5_route.odb
	$(FLOW) do-finish do-gds

$(TIF_BUILD)/final/tif.def: $(TIF_RESULTS)/6_final.odb
	mkdir -p $(TIF_BUILD)/final
	DEF_DATABASE=$< DEF_FILE=$@ $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl

$(TIF_BUILD)/final/tif.gds: $(TIF_RESULTS)/6_final.odb
	mkdir -p $(TIF_BUILD)/final
	cp $(TIF_RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------------

# The ECO repairs the final database against the parasitics that sign-off
# extracted from it, then the flow's final report and GDS merge run on the
# result as a flow variant of its own.
TIF_ECO           := $(TIF_BUILD)/eco
TIF_ECO_RESULTS   := $(TIF_BUILD)/results/asap7/tif/eco
ECO_PARASITICS    ?= build/signoff/closure/parasitics

eco: $(TIF_ECO)/tif.def $(TIF_ECO)/tif.gds

$(TIF_ECO_RESULTS)/6_1_fill.odb: $(TIF_RESULTS)/6_final.odb flow/eco.tcl flow/port_buffers.tcl \
		$(foreach corner,SS TT FF,$(ECO_PARASITICS)/$(corner).spef)
	mkdir -p $(@D) $(TIF_ECO)
	@for corner in SS TT FF; do \
		if [ $(ECO_PARASITICS)/$$corner.spef -ot $< ]; then \
			echo "$(ECO_PARASITICS)/$$corner.spef is older than $<: run sign-off on this database first"; \
			exit 1; \
		fi; \
	done
	ECO_DATABASE=$< ECO_RESULTS=$(@D) ECO_PARASITICS=$(ECO_PARASITICS) ECO_SDC=$(TIF_FLOW_SDC) \
		ECO_LIBERTY_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM TIF_ROOT=$(CURDIR) \
		TIF_PORT_BUFFER=BUFx4_ASAP7_75t_L \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) flow/eco.tcl \
		> $(TIF_ECO)/eco.log 2>&1 || { tail -20 $(TIF_ECO)/eco.log; exit 1; }

$(TIF_ECO_RESULTS)/6_final.odb: $(TIF_ECO_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=eco do-6_report do-gds

$(TIF_ECO)/tif.def: $(TIF_ECO_RESULTS)/6_final.odb
	cp $< $(TIF_ECO)/tif.odb
	DEF_DATABASE=$< DEF_FILE=$@ $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl

$(TIF_ECO)/tif.gds: $(TIF_ECO_RESULTS)/6_final.odb
	cp $(TIF_ECO_RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views come from the final database, or with VIEWS_FROM=eco from the
# timing ECO's, each into a folder of its own so that no set is taken for
# another.
TIF_VIEW_CORNERS := SS TT FF
TIF_PLATFORM     := $(FLOW_HOME)/platforms/asap7

ifeq ($(VIEWS_FROM),eco)
TIF_VIEWS      := $(TIF_BUILD)/eco/views
VIEWS_DATABASE := $(TIF_ECO_RESULTS)/6_final.odb
VIEWS_DEF      := $(TIF_BUILD)/eco/tif.def
VIEWS_GDS      := $(TIF_BUILD)/eco/tif.gds
else
TIF_VIEWS      := $(TIF_BUILD)/views
VIEWS_DATABASE := $(TIF_RESULTS)/6_final.odb
VIEWS_DEF      := $(TIF_BUILD)/final/tif.def
VIEWS_GDS      := $(TIF_BUILD)/final/tif.gds
endif

TIF_VIEW_MODES := func shift
TIF_VIEW_SDCS  := $(foreach mode,$(TIF_VIEW_MODES),$(foreach corner,$(TIF_VIEW_CORNERS),tif_$(mode)_$(corner)))
VIEWS_SESSION   = VIEWS_PLATFORM=$(TIF_PLATFORM) VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$(TIF_VIEWS)/tif.spef

views: $(TIF_VIEWS)/tif.gds $(TIF_VIEWS)/tif.lef pins $(TIF_VIEWS)/tif_scan_chains.txt \
	$(foreach name,$(TIF_VIEW_SDCS),$(TIF_VIEWS)/$(name).sdc $(TIF_VIEWS)/$(name).check) \
	$(foreach corner,$(TIF_VIEW_CORNERS),$(TIF_VIEWS)/tif_$(corner).lib $(TIF_VIEWS)/tif_$(corner).spef)

pins: $(TIF_VIEWS)/pins_north.txt $(TIF_VIEWS)/pins_south.txt

$(TIF_VIEWS)/tif.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# One session writes the abstract, the netlist with scan and the parasitics.
$(TIF_VIEWS)/tif.lef: $(VIEWS_DATABASE) flow/views_layout.tcl
	mkdir -p $(@D)
	VIEWS_DATABASE=$< VIEWS_DIR=$(@D) VIEWS_RULES=$(TIF_PLATFORM)/rcx_patterns.rules \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) flow/views_layout.tcl \
		> $(@D)/layout.log 2>&1 || { tail -20 $(@D)/layout.log; exit 1; }

$(TIF_VIEWS)/tif.spef: $(TIF_VIEWS)/tif.lef

$(TIF_VIEWS)/tif_%.spef: $(TIF_VIEWS)/tif.spef
	cp $< $@

# Standalone constraints, one file a mode and corner, since the mean clock
# arrival that the port budgets count from differs between corners. The
# timer session runs in OpenROAD, which evaluates the sign-off helper as
# sign-off does; the layout tool mistakes the scan clock's data arrival at
# the register clock pins for clock latency there.
$(TIF_VIEWS)/tif_%.sdc: $(TIF_VIEWS)/tif.spef $(VIEWS_DEF) flow/views_sdc.tcl flow/views_session.tcl \
		$(call TIF_MODE_SDC,func) $(call TIF_MODE_SDC,shift)
	$(VIEWS_SESSION) VIEWS_CORNER=$(lastword $(subst _, ,$*)) \
		VIEWS_SDC=$(call TIF_MODE_SDC,$(firstword $(subst _, ,$*))) VIEWS_STANDALONE=$@ \
		openroad -exit -no_init -threads $(FLOW_CORES) flow/views_sdc.tcl \
		> $(@:.sdc=.log) 2>&1 || { tail -20 $(@:.sdc=.log); rm -f $@; exit 1; }

# Each standalone file is read with the committed one of its mode, and must
# set the same port delays, loads, drivers and exceptions, and give the same
# worst slacks.
$(TIF_VIEWS)/tif_%.check: $(TIF_VIEWS)/tif_%.sdc flow/views_sdc_check.tcl
	$(VIEWS_SESSION) VIEWS_CORNER=$(lastword $(subst _, ,$*)) \
		VIEWS_SDC=$(call TIF_MODE_SDC,$(firstword $(subst _, ,$*))) VIEWS_STANDALONE=$< \
		openroad -exit -no_init -threads $(FLOW_CORES) flow/views_sdc_check.tcl \
		> $@.log 2>&1 || { grep -v '^\[' $@.log | tail -40; exit 1; }
	sed -n '/^constraint /,$$p' $@.log > $@

# Each corner's model is written in a session of its own, since a session
# with several corners gives every model the slow clock-to-output.
$(TIF_VIEWS)/tif_%.lib: $(TIF_VIEWS)/tif_func_%.sdc $(TIF_VIEWS)/tif_func_%.check flow/views_timing.tcl
	VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(@D) VIEWS_CORNER=$* VIEWS_SDC=$< \
		VIEWS_LIBERTY_DIR=$(TIF_PLATFORM)/lib/NLDM \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) flow/views_timing.tcl \
		> $(@D)/timing_$*.log 2>&1 || { tail -20 $(@D)/timing_$*.log; exit 1; }

# The chain list in shift order, from scan_in to scan_out, as the flow
# re-ordered it after the tree. The ECO keeps the order.
$(TIF_VIEWS)/tif_scan_chains.txt: $(VIEWS_DEF)
	mkdir -p $(@D)
	cp $(TIF_RESULTS)/scan_chains_cts.txt $@

$(TIF_VIEWS)/pins_north.txt: $(VIEWS_DEF) flow/pin_order.py
	python3 flow/pin_order.py $< --out $(@D)

$(TIF_VIEWS)/pins_south.txt: $(TIF_VIEWS)/pins_north.txt

# The bad case moves the late input delay of one mesh port by 1 ps, which
# the check must report.
test-views-sdc-check: $(TIF_VIEWS)/tif_func_SS.sdc
	mkdir -p $(TIF_VIEWS)/bad
	cp $< $(TIF_VIEWS)/bad/tif_func_SS.sdc
	late=$$(sed -n 's/^set_input_delay -clock clk_core -max \([0-9.]*\) .*/\1/p' $< | head -1); \
	echo "set_input_delay -clock clk_core -max $$(echo "$$late + 1" | bc) [get_ports mesh_req_valid]" \
		>> $(TIF_VIEWS)/bad/tif_func_SS.sdc
	! cmp -s $< $(TIF_VIEWS)/bad/tif_func_SS.sdc
	! $(VIEWS_SESSION) VIEWS_CORNER=SS VIEWS_SDC=$(call TIF_MODE_SDC,func) \
		VIEWS_STANDALONE=$(TIF_VIEWS)/bad/tif_func_SS.sdc \
		openroad -exit -no_init -threads $(FLOW_CORES) flow/views_sdc_check.tcl \
		> $(TIF_VIEWS)/bad/check.log 2>&1
	grep -q '^FAIL' $(TIF_VIEWS)/bad/check.log
	sed -n '/^constraint /,$$p' $(TIF_VIEWS)/bad/check.log
	@echo "constraints check rejects the bad case"

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

check-floorplan: $(TIF_RESULTS)/2_floorplan.def $(TIF_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --config flow/config.mk \
		--floorplan $(TIF_RESULTS)/2_floorplan.def --placed $(TIF_RESULTS)/3_place.def

# The bad case turns one SRAM, moves the summary macro into the gap, puts a
# die-to-die pin on the south edge and routes on M8. Each must be reported.
test-floorplan-check:
	! python3 scripts/check_floorplan.py --config tests/cases/floorplan_bad/config.mk \
		--floorplan tests/cases/floorplan_bad/placed.def \
		--placed tests/cases/floorplan_bad/placed.def > $(TIF_BUILD)/floorplan_bad.log
	grep -q 'FAIL  tag2 orientation S' $(TIF_BUILD)/floorplan_bad.log
	grep -q 'FAIL  summary macro at an end' $(TIF_BUILD)/floorplan_bad.log
	grep -q 'FAIL  signal pins on their edges.*d2d_rx_valid' $(TIF_BUILD)/floorplan_bad.log
	grep -q 'FAIL  signal routing layers M2 to M8' $(TIF_BUILD)/floorplan_bad.log
	grep -q 'FAIL  die setting is 0 0 296.298' $(TIF_BUILD)/floorplan_bad.log
	grep -q 'FAIL  south pin row setting starts at 2.000' $(TIF_BUILD)/floorplan_bad.log
	grep -q 'FAIL  die 296.298 x 62.910' $(TIF_BUILD)/floorplan_bad.log
	grep -q 'FAIL  utilization at floorplan 27.2%, band 47% to 51%' $(TIF_BUILD)/floorplan_bad.log
	grep -q 'FAIL  south pins at their fixed positions' $(TIF_BUILD)/floorplan_bad.log
	@echo "floorplan check rejects the bad case"
