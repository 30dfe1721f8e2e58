# ============================================================================
# pins.tcl  Port placement on the north and south edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set middle [expr {($die_lx + $die_ux) / 2}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spreads the ports evenly between two x positions along one edge.
proc place_row {ports from to y} {
    set count [llength $ports]
    set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set x $from
    foreach port $ports {
        place_pin -pin_name $port -layer $::env(TIF_PIN_LAYER) -location [list $x $y] \
            -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# South edge
# The ingress ports stand west of clk_core and the egress ports east of it,
# with the scan chains split between both ends. The row is symmetric, so
# clk_core falls exactly in the middle.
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
set inset $::env(TIF_PIN_INSET)
place_row $south [expr {$die_lx + $inset}] [expr {$die_ux - $inset}] $die_ly

# North edge
# The die-to-die ports stay over the central macro gap, inside the middle
# third of the edge, with clk_d2d in the middle.
set north [concat \
    d2d_rx_valid [bus d2d_rx_data 128] [bus d2d_rx_credit 2] \
    rst_d2d_n clk_d2d \
    d2d_tx_valid [bus d2d_tx_data 128] [bus d2d_tx_credit 2]]
set reach [expr {min($::env(TIF_MACRO_GAP), ($die_ux - $die_lx) / 3) / 2 - $inset}]
place_row $north [expr {$middle - $reach}] [expr {$middle + $reach}] $die_uy
