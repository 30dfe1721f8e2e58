# ============================================================================
# place_pre.tcl  Settings ahead of the first global placement
# ============================================================================

# The layout tool's own placement and repair prices stand in the file that
# TIF_PLACE_TCL names. They are kept in the database, so placement, the
# clock tree step and every repair after it work under them.
if {[info exists ::env(TIF_PLACE_TCL)]} {
    source $::env(TIF_PLACE_TCL)
}
