# ============================================================================
# grade_1250.mk  Flow settings of the 1.25 GHz grade
# ============================================================================

export TIF_FUNC_SDC       = $(TIF_ROOT)/constraints/tif_1250_func.sdc
export TIF_SHIFT_MODE_SDC = $(TIF_ROOT)/constraints/tif_1250_shift.sdc
