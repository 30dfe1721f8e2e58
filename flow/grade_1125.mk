# ============================================================================
# grade_1125.mk  Flow settings of the 1.125 GHz product
# ============================================================================

export TIF_FUNC_SDC       = $(TIF_ROOT)/constraints/tif_func.sdc
export TIF_SHIFT_MODE_SDC = $(TIF_ROOT)/constraints/tif_shift.sdc
