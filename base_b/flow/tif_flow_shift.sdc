# ============================================================================
# tif_flow_shift.sdc  Scan shift constraints as the layout flow reads them
# ============================================================================

source $::env(TIF_ROOT)/constraints/tif_shift.sdc

# The layout timer infers clock-gating checks where clk_core and clk_d2d
# meet scan_clk in the clock mux cells. Both are held still in scan shift, so
# the checks are false. The sign-off timer infers no such check, so this
# exception stays out of the mode's SDC.
set_false_path -from [get_ports {clk_core clk_d2d}]

# The layout timer passes no clock edge through an integrated clock gate
# whose test enable is held at 1, so every register behind a gate would be
# left untimed here, and without hold repair. The test enables of the gates
# are held at 0 instead, so each gate passes scan_clk as it does in capture,
# and every register is timed, as in the sign-off timer.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && lib_pin_name == SE"]
