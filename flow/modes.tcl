# ============================================================================
# modes.tcl  Functional and scan shift modes for timing repair
# ============================================================================

# Functional mode
# The first named mode takes over the scenes of the flow's corners and drops
# the constraints that came with the database, so they are read again.
set ::clock_tree_built 1

# Repair after the tree aims at a setup margin of its own (config.mk).
set ::env(SETUP_SLACK_MARGIN) $::env(TIF_REPAIR_SETUP_MARGIN)

if {[info exists ::env(TIF_REPAIR_TCL)]} {
    source $::env(TIF_REPAIR_TCL)
}
set_mode func
read_sdc $::env(TIF_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Shift mode
# In shift both trees run on scan_clk, so paths that cross between the
# domains get a hold check there, which the functional mode does not see.
# Repair runs over both modes at the slow and fast corners. The scenes come
# before the constraints, because the port delays look up the mean clock
# arrival in every scene of their mode.
set slow_libs {}
set fast_libs {}
foreach lib [get_libs *] {
    set name [get_name $lib]
    if {[string match *_SS_* $name]} {
        lappend slow_libs $name
    } elseif {[string match *_FF_* $name]} {
        lappend fast_libs $name
    } else {
        lappend slow_libs $name
        lappend fast_libs $name
    }
}
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
# Parasitics are estimated again once the shift scenes exist, before their
# port delays look up the mean arrival. Read before it, the budgets counted
# from a register 20 to 30 ps after the mean on the routed block.
estimate_parasitics -placement
read_sdc -mode shift $::env(TIF_SHIFT_SDC)
set_mode func
