# ============================================================================
# grade_1125.mk  Flow settings of the 1.125 GHz product
# ============================================================================

export TIF_FUNC_SDC       = $(TIF_ROOT)/constraints/tif_func.sdc
export TIF_SHIFT_MODE_SDC = $(TIF_ROOT)/constraints/tif_shift.sdc

# The clock is met with slack to spare (+41 ps in the flow, +49 ps at
# sign-off, run 37), and the goals are power and area. Placement and setup
# repair give the slack beyond the margin for area and power, and repair
# prices area at the layout tool's default (tools/placement.tcl and
# tools/repair.tcl). Run 39: 8,155.3 um2 and 9.988 mW, against 8,317.9 um2
# and 10.312 mW on the same netlist without them.
export TIF_SPEND_SLACK      = 1
export TIF_AREA_PER_PERIOD  =
