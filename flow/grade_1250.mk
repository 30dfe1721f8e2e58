# ============================================================================
# grade_1250.mk  Flow settings of the 1.25 GHz grade
# ============================================================================

export TIF_FUNC_SDC       = $(TIF_ROOT)/constraints/tif_1250_func.sdc
export TIF_SHIFT_MODE_SDC = $(TIF_ROOT)/constraints/tif_1250_shift.sdc

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Setup is repaired to 15 ps up to placement and after the tree. With
# 1.125 GHz's 30 and 40 ps the grade met setup by 40.6 ps at sign-off but
# took 11.96 mW at the workload, over the goal of 11.8 mW, and 15 and 20 ps
# gave +23.1 ps and 11.68 mW (plan, section 10.4). On the tree of release
# 1.5, 15 ps after the tree took 0.06 mW and 39 um2 less than 20 ps and
# kept +21.2 ps at sign-off (plan, section 11.2).
export SETUP_SLACK_MARGIN      = 15
export TIF_REPAIR_SETUP_MARGIN = 15

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The latest register may stand 60 ps after the SRAM clocks when they are
# tapped, not 70 ps. On release 1.5's tree routing moved the latest
# register 9 ps later than the tree stage had it, and the skew at SS came
# to 82.0 ps against the limit of 80 ps (plan, section 11.2).
export TIF_SRAM_CLOCK_SKEW = 60

# The clk_d2d synchronizer of the core reset stands at the reset pin, since
# its assertion is bounded by one core period from the pin (plan, section
# 10.4).
export TIF_RESET_SYNC_AT_PIN = u_rst_core_d2d:rst_core_n
