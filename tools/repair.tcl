# ============================================================================
# repair.tcl  Repair settings of the layout tool
# ============================================================================

# Every end within reach is closed, not just the worst.
set_opt_config -close_reachable 1

# Each product sets the price of speed in area (TIF_AREA_PER_PERIOD, percent
# of area for 1% of the period far from the target), or leaves the layout
# tool's default. At 1.25 GHz, with the default, repair stopped at -55 ps
# after global routing on the tracker's availability paths, so the grade
# prices area lower (20). The 1.125 GHz product meets its clock with slack
# to spare and keeps the default, under which repair spent 45 um2 less.
if {[info exists ::env(TIF_AREA_PER_PERIOD)] && $::env(TIF_AREA_PER_PERIOD) ne ""} {
    set_opt_config -area_per_period $::env(TIF_AREA_PER_PERIOD)
}
