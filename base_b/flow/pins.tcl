# ============================================================================
# pins.tcl  Port placement on the north and south edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Places the ports of one edge, west to east, at a fixed first position and
# pitch on the M5 tracks.
proc place_row {ports first pitch y} {
    set order 0
    foreach port $ports {
        set x [format %.3f [expr {$first + $order * $pitch}]]
        place_pin -pin_name $port -layer $::env(TIF_PIN_LAYER) -location [list $x $y] \
            -force_to_die_boundary
        incr order
    }
}

# South edge
# The ingress ports stand west of clk_core and the egress ports east of it,
# with the scan chains split between both ends. The row is symmetric about
# clk_core.
set chains [llength [get_ports scan_in*]]
set half   [expr {$chains / 2}]
set scan_west {}
set scan_east {}
for {set i 0} {$i < $chains} {incr i} {
    if {$i < $half} {
        lappend scan_west "scan_in\[$i\]" "scan_out\[$i\]"
    } else {
        lappend scan_east "scan_in\[$i\]" "scan_out\[$i\]"
    }
}
set south [concat \
    $scan_west \
    mesh_ack_valid [bus mesh_ack_data 96] mesh_ack_credit \
    mesh_req_valid [bus mesh_req_data 96] mesh_req_credit \
    rst_core_n scan_mode clk_core scan_en scan_clk \
    mesh_inv_valid [bus mesh_inv_data 96] mesh_inv_credit \
    mesh_rsp_valid [bus mesh_rsp_data 96] mesh_rsp_credit \
    $scan_east]
place_row $south $::env(TIF_SOUTH_PIN_FIRST) $::env(TIF_SOUTH_PIN_PITCH) $die_ly

# North edge
# The die-to-die ports stay over the central macro gap, inside the middle
# third of the edge, with clk_d2d in the middle.
set north [concat \
    d2d_rx_valid [bus d2d_rx_data 128] [bus d2d_rx_credit 2] \
    rst_d2d_n clk_d2d \
    d2d_tx_valid [bus d2d_tx_data 128] [bus d2d_tx_credit 2]]
place_row $north $::env(TIF_NORTH_PIN_FIRST) $::env(TIF_NORTH_PIN_PITCH) $die_uy
