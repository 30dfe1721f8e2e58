# ============================================================================
# tif_1250_func.sdc  Functional-mode constraints, 1.25 GHz grade (ps, fF)
# ============================================================================

set core_period 800.0
set port_budget 400

source [file join [file dirname [info script]] tif_func.sdc]
