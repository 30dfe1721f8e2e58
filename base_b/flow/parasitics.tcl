# ============================================================================
# parasitics.tcl  Wire values for estimated parasitics
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at M2 and M3 resistance, while the tree
# is routed on M5 and above. M5 values keep the estimated insertion delay
# close to the routed one.
set_wire_rc -clock -layer M5
