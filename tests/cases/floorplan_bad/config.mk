# ============================================================================
# config.mk  Flow settings that break the routing-layer target
# ============================================================================

export TIF_UTILIZATION       = 0.52
export TIF_ASPECT            = 5.0
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.08
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M8
export MIN_CLK_ROUTING_LAYER = M4
