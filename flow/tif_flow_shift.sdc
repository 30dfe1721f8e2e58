# ============================================================================
# tif_flow_shift.sdc  Scan shift constraints as the layout flow reads them
# ============================================================================

# The grade's shift constraints, as sign-off reads them
source $::env(TIF_SHIFT_MODE_SDC)

# The layout timer infers clock-gating checks where clk_core and clk_d2d
# meet scan_clk in the clock mux cells. Both are held still in scan shift, so
# the checks are false. The sign-off timer infers no such check, so this
# exception stays out of the mode's SDC.
set_false_path -from [get_ports {clk_core clk_d2d}]

# Scan enable
# scan_en is set free and timed on scan_clk with the budget of the other scan
# ports, as the target checks time it, so that hold repair pads its tree
# only where the change between shift and capture needs it. It counts from
# their reference register. A later at_mean_arrival call in the layout timer
# would also average in the arrival of the clk_core and clk_d2d budgets,
# which reach the clock pins as data. The test enables of the clock gates
# follow scan_en, so each gate passes scan_clk as in capture and every
# register is timed, as in the sign-off timer.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0    [get_ports scan_en]
