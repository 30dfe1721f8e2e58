# ============================================================================
# tif_flow.sdc  Functional constraints as the layout flow reads them
# ============================================================================

# The grade's functional constraints, as sign-off reads them
source $::env(TIF_FUNC_SDC)

# The layout timer infers a clock-gating check where scan_clk meets clk_core
# in the clock mux cell, and repair then works on it. The tester holds
# scan_clk still in functional mode, so the check is false. The sign-off
# timer infers no such check, so this exception stays out of the mode's SDC.
set_false_path -from [get_ports scan_clk]

# Repair keeps transitions under 250 ps, so that the extracted wires of the
# final layout stay within the 320 ps limit of the libraries. Timing repair
# buffers the scan enable into long inverter chains that missed the limit
# otherwise.
set_max_transition 250 [current_design]

# The flow leaves scan_en free, so that repair builds a buffer tree for it
# and holds the slews at the scan flops within the library limit. Under case
# analysis the net is a constant, which repair passes over. The sign-off
# modes hold scan_en by case analysis, and its change between shift and
# capture is timed in the flow's shift analysis on scan_clk. Here its delay
# counts from the mean register arrival, as every other port's does. A false
# path here would spare about nine hold buffers (0.8 um2), but it changes
# the constraints that floorplan and placement repair read, and the new draw
# of that repair took 0.24 mW and 181 um2 more (plan, section 11.4).
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
