# ============================================================================
# tif_1250_shift.sdc  Scan shift constraints, 1.25 GHz grade (ps, fF)
# ============================================================================

# Shift does not depend on the core period, so the grade shifts as 1.125 GHz.
source [file join [file dirname [info script]] tif_shift.sdc]
