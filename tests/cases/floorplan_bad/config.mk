# ============================================================================
# config.mk  Flow settings that break the outline and layer targets
# ============================================================================

export DIE_AREA              = 0 0 296.298 62.91
export CORE_AREA             = 2.16 2.16 294.138 60.75
export TIF_SOUTH_PIN_FIRST   = 2.000
export TIF_SOUTH_PIN_PITCH   = 0.750
export TIF_NORTH_PIN_FIRST   = 130.956
export TIF_NORTH_PIN_PITCH   = 0.336
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.08
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M8
export MIN_CLK_ROUTING_LAYER = M4
