# ============================================================================
# cts_pre.tcl  SRAM clocks, clock gates and resets before the tree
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

# Reset synchronizers
# Each synchronizer named by TIF_RESET_SYNC_AT_PIN (instance:port) is moved
# to the pin of its reset, with the reset's bypass gates. Its assertion is bounded by one period from the
# pin, and the released reset then has a whole cycle of its own clock to
# reach the registers. Placement repair buffered the reset toward the old
# places, so the buffers between the port buffer and the reset's loads are
# taken out, and repair after the tree buffers the reset again where it
# needs to.
proc reset_buffers {net depth} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        if {$depth > 16} {
            utl::error FLW 44 "the reset tree of [$net getName] is deeper than 16 buffers"
        }
        lappend buffers [$inst getName] {*}[reset_buffers [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
    }
    return $buffers
}

set sync_moved 0
set sync_gates 0
set sync_buffers 0
if {[info exists ::env(TIF_RESET_SYNC_AT_PIN)]} {
    set core [$block getCoreArea]
    foreach pair $::env(TIF_RESET_SYNC_AT_PIN) {
        lassign [split $pair :] sync port
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            utl::error FLW 44 "no reset port $port"
        }

        # Buffers behind the port buffer
        set port_buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set port_buffer [$iterm getInst]
            }
        }
        if {$port_buffer eq ""} {
            utl::error FLW 44 "reset port $port has no port buffer"
        }
        set buffers [lsort -unique [reset_buffers [[$port_buffer getFirstOutput] getNet] 0]]
        if {[llength $buffers] > 0} {
            remove_buffers {*}$buffers
        }
        incr sync_buffers [llength $buffers]

        # Synchronizer flops
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set flops 0
        foreach inst [$block getInsts] {
            if {![string match "${sync}.stages*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
            set height [[$inst getMaster] getHeight]
            $inst setLocation $x [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
            incr flops
        }
        if {$flops != 2} {
            utl::error FLW 44 "$sync has $flops synchronizer flops, not 2"
        }
        incr sync_moved $flops

        # Bypass gates
        # The gates that the reset reaches besides the flops pass it only
        # in scan mode, so they follow it to the pin.
        foreach iterm [[[$port_buffer getFirstOutput] getNet] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
            set height [[$inst getMaster] getHeight]
            $inst setLocation $x [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
            incr sync_gates
        }
    }
}
utl::info FLW 44 "$sync_moved reset synchronizer flops and $sync_gates bypass gates moved to their reset pins,\
    $sync_buffers reset buffers taken out"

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

# Wire estimate for the tree
# The tree builder sizes its leaves by the wire loads that it is given.
# Without an estimate it read none, and the leaves of the 1.125 GHz tree
# reached 45 ps of slew against an aim of 37.5 ps, so the size of the tree
# depended on whether an earlier step had estimated the wires.
estimate_parasitics -placement
