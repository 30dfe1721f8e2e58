# ============================================================================
# repair.tcl  Repair settings of base B, as taped out
# ============================================================================

# Repair weighs area against slack, and after global routing it stopped at
# -55 ps on the tracker's availability paths, having priced 1% of the
# period at about 2% of area. The core has room, so area is priced lower,
# and every end within reach is closed, not just the worst.
set_opt_config -area_per_period 20 -close_reachable 1
