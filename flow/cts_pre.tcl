# ============================================================================
# cts_pre.tcl  SRAM clock pins set aside before the tree
# ============================================================================

# The SRAM clock pins leave the clock net while the register tree is built,
# so the tree balances them neither early nor late. cts_post.tcl hangs them
# on a higher level of the finished tree.
set block [ord::get_db_block]
set ::tif_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 10 "SRAM [$inst getName] has no clock"
    }
    lappend ::tif_sram_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
}
utl::info FLW 11 "[llength $::tif_sram_clocks] SRAM clock pins set aside for the tree"

# Clock port buffers
# The port buffering of placement passes over clock inputs, so each clock
# port gets a buffer beside its pin before the tree is built.
foreach port {clk_core clk_d2d scan_clk} {
    set bterm [$block findBTerm $port]
    set box   [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDefUnits]}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDefUnits]}]
    set core [$block getCoreArea]
    set y [expr {min(max($y, double([$core yMin]) / [$block getDefUnits] + 1),
                     double([$core yMax]) / [$block getDefUnits] - 1)}]
    insert_buffer -net $port -buffer_cell $::env(TIF_CLOCK_PORT_BUFFER) -location [list $x $y] \
        -buffer_name clkbuf_port_$port -net_name ${port}_buffered
}

# Scan output buffers
source $::env(TIF_ROOT)/flow/port_buffers.tcl
