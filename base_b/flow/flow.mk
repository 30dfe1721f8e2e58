# ============================================================================
# flow.mk  Base B layout from synthesis to GDS, as taped out
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
FLOW_CORES  ?= 8
TIF_BUILD   ?= build/tif
TIF_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("base_b/design.json"))["files"]))')

TIF_SYNTH   := $(TIF_BUILD)/synth
TIF_RESULTS := $(TIF_BUILD)/results/asap7/tif/base
TIF_REPORTS := $(TIF_BUILD)/reports/asap7/tif/base
TIF_SDC     := base_b/constraints/tif_func.sdc
TIF_FLOW_SDC := base_b/flow/tif_flow.sdc
TIF_FLOORPLAN_SCRIPTS := base_b/flow/config.mk base_b/flow/floorplan.tcl base_b/flow/pins.tcl base_b/flow/macros.tcl \
	base_b/flow/tapcell.tcl base_b/flow/pdn.tcl base_b/flow/parasitics.tcl base_b/flow/scan_swap.tcl
TIF_PLACE_SCRIPTS     := base_b/flow/scan_stitch.tcl base_b/flow/scan_cone.tcl base_b/flow/spares.tcl
TIF_CTS_SCRIPTS       := tools/base_b/repair.tcl base_b/flow/cts_pre.tcl base_b/flow/port_buffers.tcl \
	base_b/flow/cts_post.tcl base_b/flow/scan_order.tcl base_b/flow/scan_cone.tcl base_b/flow/scan_clock.tcl \
	base_b/flow/hold_report.tcl base_b/flow/modes.tcl base_b/flow/tif_flow_shift.sdc base_b/constraints/tif_shift.sdc

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. Scan and gating cells are placed by their own steps, and DFFHQx4 has
# no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DC_ASAP7*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/base_b/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(TIF_BUILD) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(TIF_SYNTH)/tif.v \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(LAYOUT_VARS)

.PHONY: synth floorplan place cts route final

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
	DEF_DATABASE=$< DEF_FILE=$@ $(LAYOUT_EXE) -exit -no_init base_b/flow/write_def.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(TIF_RESULTS)/3_place.def $(TIF_REPORTS)/place_summary.rpt $(TIF_REPORTS)/place.png

$(TIF_RESULTS)/3_place.odb: $(TIF_RESULTS)/2_floorplan.odb $(TIF_PLACE_SCRIPTS)
	$(FLOW) do-place

$(TIF_RESULTS)/3_place.def: $(TIF_RESULTS)/3_place.odb
	DEF_DATABASE=$< DEF_FILE=$@ $(LAYOUT_EXE) -exit -no_init base_b/flow/write_def.tcl

$(TIF_REPORTS)/place_summary.rpt: $(TIF_RESULTS)/3_place.odb base_b/flow/place_report.tcl
	mkdir -p $(TIF_REPORTS)
	PLACE_ODB=$< PLACE_SDC=$(TIF_FLOW_SDC) TIF_ROOT=$(CURDIR)/base_b PLACE_REPORT=$@ PLACE_BIN=5 PLACE_LAYERS=M2-M7 \
		FLOW_HOME=$(FLOW_HOME) $(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) \
		base_b/flow/place_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -h 'GRT-9041\|GRT-9042' $@.log >> $@ || true

$(TIF_REPORTS)/place.png: $(TIF_REPORTS)/place_summary.rpt base_b/flow/place_image.py
	python3 base_b/flow/place_image.py --cells $(TIF_REPORTS)/place_cells.csv \
		--demand $(TIF_REPORTS)/place_demand.csv \
		--placement-png $@ --demand-png $(TIF_REPORTS)/place_demand.png

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(TIF_RESULTS)/4_cts.odb $(TIF_REPORTS)/cts_summary.rpt

$(TIF_RESULTS)/4_cts.odb: $(TIF_RESULTS)/3_place.odb $(TIF_CTS_SCRIPTS)
	$(FLOW) do-cts

$(TIF_REPORTS)/cts_summary.rpt: $(TIF_RESULTS)/4_cts.odb base_b/flow/clock_report.tcl
	CLOCK_ODB=$< CLOCK_SDC=$(TIF_FLOW_SDC) TIF_ROOT=$(CURDIR)/base_b CLOCK_REPORT=$@ FLOW_HOME=$(FLOW_HOME) \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_CORES) base_b/flow/clock_report.tcl \
		> $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# ----------------------------------------------------------------------------
# Routing and GDS
# ----------------------------------------------------------------------------

route: $(TIF_RESULTS)/5_route.odb

$(TIF_RESULTS)/5_route.odb: $(TIF_RESULTS)/4_cts.odb base_b/flow/modes.tcl
	$(FLOW) do-route

final: $(TIF_BUILD)/final/tif.def $(TIF_BUILD)/final/tif.gds

$(TIF_RESULTS)/6_final.odb: $(TIF_RESULTS)/5_route.odb
	$(FLOW) do-finish do-gds

$(TIF_BUILD)/final/tif.def: $(TIF_RESULTS)/6_final.odb
	mkdir -p $(TIF_BUILD)/final
	DEF_DATABASE=$< DEF_FILE=$@ $(LAYOUT_EXE) -exit -no_init base_b/flow/write_def.tcl

$(TIF_BUILD)/final/tif.gds: $(TIF_RESULTS)/6_final.odb
	mkdir -p $(TIF_BUILD)/final
	cp $(TIF_RESULTS)/6_final.gds $@
