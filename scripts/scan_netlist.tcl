# ============================================================================
# scan_netlist.tcl  Write the scan-inserted netlist from a layout
# ============================================================================

read_db $::env(SCAN_DATABASE)

# SCAN_EDIT lists scripts that edit the copy before it is written
if {[info exists ::env(SCAN_EDIT)]} {
    foreach edit $::env(SCAN_EDIT) {
        source $edit
    }
}

write_verilog $::env(SCAN_NETLIST)
