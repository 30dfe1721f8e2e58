# ============================================================================
# tools.mk  Tool commands for synthesis and layout
# ============================================================================

SYNTH_EXE   ?= $(shell command -v gatesyn)
LAYOUT_EXE  ?= $(shell command -v laypnr)
SYNTH_TCL   := tools/synth.tcl

# Synthesis: netlist, constraints, report folder, then the RTL.
SYNTH_CMD    = $(SYNTH_EXE) $(SYNTH_TCL)

# The stock flow runs on the layout tool, which takes OpenROAD's commands.
LAYOUT_VARS  = OPENROAD_EXE=$(LAYOUT_EXE)

# The repair settings of the layout tool are sourced by the flow's own
# hooks ahead of each timing repair.
LAYOUT_VARS += TIF_REPAIR_TCL=$(abspath tools/repair.tcl)
# Its placement settings are sourced by the flow's hook ahead of the first
# global placement, and kept in the database for the later steps.
LAYOUT_VARS += TIF_PLACE_TCL=$(abspath tools/placement.tcl)
TIF_TOOL_PLACE_SCRIPTS := tools/placement.tcl
