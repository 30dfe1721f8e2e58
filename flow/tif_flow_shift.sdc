# ============================================================================
# tif_flow_shift.sdc  Scan shift constraints as the layout flow reads them
# ============================================================================

source $::env(TIF_ROOT)/constraints/tif_shift.sdc

# The layout timer infers clock-gating checks where clk_core and clk_d2d
# meet scan_clk in the clock mux cells. Both are held still in scan shift, so
# the checks are false. The sign-off timer infers no such check, so this
# exception stays out of the mode's SDC.
set_false_path -from [get_ports {clk_core clk_d2d}]
