# ============================================================================
# cts_pre.tcl  SRAM clock pins and clock gates before the tree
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

# Spare flops
# Their clock pins leave the net too, so that the tree grows no branch out
# to them. cts_post.tcl hangs each on the nearest leaf behind a clock gate.
set ::tif_spare_clocks {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL"} {
        utl::error FLW 37 "spare flop [$inst getName] has no clock"
    }
    lappend ::tif_spare_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
utl::info FLW 38 "[llength $::tif_spare_clocks] spare flop clock pins set aside for the tree"

# Clock gates
# Each gate is moved to the center of the registers it clocks, so that the
# tree builder starts its subtree inside the group, and placement then
# legalizes the moved gates.
set gate_count 0
set gate_moved 0.0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 17 "clock gate [$inst getName] drives nothing"
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    if {$sinks == 0} {
        utl::error FLW 17 "clock gate [$inst getName] drives nothing"
    }
    lassign [$inst getLocation] old_x old_y
    set x [expr {$sum_x / $sinks}]
    set y [expr {$sum_y / $sinks}]
    set gate_moved [expr {$gate_moved + abs($x - $old_x) + abs($y - $old_y)}]
    $inst setLocation $x $y
    incr gate_count
}
if {$gate_count > 0} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    utl::info FLW 18 [format "%d clock gates moved to their registers, by %.1f um on average" \
        $gate_count [expr {$gate_moved / $gate_count / [$block getDefUnits]}]]
}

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
