# ============================================================================
# grade_1125.mk  Flow settings of the 1.125 GHz product
# ============================================================================

# The 1.125 GHz product is laid out as the 1.25 GHz grade is, under the
# grade's constraints, and signed off under its own. Closed at 1.125 GHz,
# the repaired RTL drew a placement whose gated register groups spread
# over 215 um where the grade's span 130 um, and its clk_core tree took
# 1,188 buffers, 47.8 mm of wire and 3.63 mW, over the goal of 10.24 mW of
# standard-cell power. The grade's layout takes 10.13 mW at the 1.125 GHz
# workload and meets every 1.125 GHz limit (run 34).
export TIF_FUNC_SDC       = $(TIF_ROOT)/constraints/tif_1250_func.sdc
export TIF_SHIFT_MODE_SDC = $(TIF_ROOT)/constraints/tif_1250_shift.sdc
