# ============================================================================
# grade_1250.mk  Flow settings of the 1.25 GHz grade
# ============================================================================

export TIF_FUNC_SDC       = $(TIF_ROOT)/constraints/tif_1250_func.sdc
export TIF_SHIFT_MODE_SDC = $(TIF_ROOT)/constraints/tif_1250_shift.sdc

# The grade is near its reach: no slack is given away, and repair prices
# area low (tools/repair.tcl).
export TIF_SPEND_SLACK      = 0
export TIF_AREA_PER_PERIOD  = 20
# Setup is repaired to 5 ps after the tree. Sign-off read 7.4 ps more than
# the flow's last report on the layout of run 36 (+11.6 against +4.2 ps),
# and 7.7 ps more on that of release 1.6 (+48.9 against +41.2 ps). With
# registers lined up behind their gates (tools/placement.tcl), repair to
# 15 ps took the layout to 8,520 um2, over the goal of 8,390 um2; to 5 ps
# it took 8,366.7 um2, with +10.9 ps at sign-off (run 39).
export TIF_REPAIR_SETUP_MARGIN = 5
