# ============================================================================
# placement.tcl  Placement settings of the layout tool
# ============================================================================

# Power is priced from placement on. With a price of 1% of area for 1% of
# power, the placer prices each register's clock pin by its clock and lines
# the registers of one clock gate up behind it, which the clock tree then
# reaches with less wire. Without it the placer spread the gated register
# groups wherever their data drew them, and the clk_core tree took 36 to
# 48 mm of wire for the same RTL. The price is the same in both products.
set_opt_config -area_per_power 1

# Where a product's clock is met with slack to spare (TIF_SPEND_SLACK = 1),
# placement and setup repair give the slack beyond their margin for area
# and power.
if {[info exists ::env(TIF_SPEND_SLACK)] && $::env(TIF_SPEND_SLACK)} {
    set_opt_config -spend_slack 1
}
