# ============================================================================
# grade_1250.mk  Flow settings of the 1.25 GHz grade
# ============================================================================

export TIF_FUNC_SDC = $(TIF_ROOT)/constraints/tif_1250_func.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clk_d2d synchronizer of the core reset stands at the reset pin, since
# its assertion is bounded by one core period from the pin (plan, section
# 10.4).
export TIF_RESET_SYNC_AT_PIN = u_rst_core_d2d:rst_core_n
