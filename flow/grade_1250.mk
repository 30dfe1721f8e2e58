# ============================================================================
# grade_1250.mk  Flow settings of the 1.25 GHz grade
# ============================================================================

export TIF_FUNC_SDC = $(TIF_ROOT)/constraints/tif_1250_func.sdc

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Setup is repaired to 15 ps up to placement and to 20 ps after the tree.
# With 1.125 GHz's 30 and 40 ps the grade met setup by 40.6 ps at sign-off
# but took 11.96 mW at the workload, 4.06 mW of it in the clock trees, over
# the goal of 11.8 mW. The smaller margins gave +23.1 ps and 11.68 mW, 3.56
# mW in the trees (plan, section 10.4).
export SETUP_SLACK_MARGIN      = 15
export TIF_REPAIR_SETUP_MARGIN = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clk_d2d synchronizer of the core reset stands at the reset pin, since
# its assertion is bounded by one core period from the pin (plan, section
# 10.4).
export TIF_RESET_SYNC_AT_PIN = u_rst_core_d2d:rst_core_n
