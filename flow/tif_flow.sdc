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
# modes hold scan_en by case analysis. It is timed in the flow's shift mode,
# on scan_clk, where its change between shift and capture happens, and its
# paths are false here. Timed against clk_core, it drew hold buffers to the
# SE pins of late flops that the change on scan_clk does not need.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
