# ============================================================================
# tools.mk  Tool commands of base B, as taped out
# ============================================================================

SYNTH_EXE   ?= $(shell command -v gatesyn)
LAYOUT_EXE  ?= $(shell command -v laypnr)
SYNTH_TCL   := tools/base_b/synth.tcl

# Synthesis: netlist, constraints, report folder, then the RTL.
SYNTH_CMD    = $(SYNTH_EXE) $(SYNTH_TCL)

# The stock flow runs on the layout tool, which takes OpenROAD's commands.
LAYOUT_VARS  = OPENROAD_EXE=$(LAYOUT_EXE)

# The repair settings of the layout tool are sourced by the flow's own
# hooks ahead of each timing repair.
LAYOUT_VARS += TIF_REPAIR_TCL=$(abspath tools/base_b/repair.tcl)
