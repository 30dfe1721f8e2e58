# ============================================================================
# cts_post.tcl  SRAM clock pins, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Returns the instance that drives a net, or NULL.
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return NULL
}

# Returns 1 when the net reaches a register clock pin directly.
proc is_leaf {net} {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}

# Returns the net at the root of the tree that a clock net belongs to.
proc root_of {net} {
    for {set level 0} {$level < 32} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match clk* [$driver getName]]} {
            return [$net getName]
        }
        set input ""
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"
                && [[$pin getNet] getSigType] ni {POWER GROUND}} {
                set input [$pin getNet]
            }
        }
        if {$input eq ""} {
            return [$net getName]
        }
        set net $input
    }
    return [$net getName]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree
# net TIF_SRAM_CLOCK_LEVELS + 1 levels above the leaf net nearest the pin.
# That leaf clocks the registers of the pin channel, so the SRAM is clocked
# TIF_SRAM_CLOCK_LEVELS buffers ahead of them. Hanging the 25 fF clock pins on
# tree nets directly slowed the channel registers by over 100 ps.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    if {![is_leaf $net]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
    lassign [$driver getLocation] x y
    lappend leaves [list $net $driver $x $y [root_of $net]]
}

set buffer_master [[ord::get_db] findMaster $::env(TIF_SRAM_CLOCK_BUFFER)]
set index 0
foreach entry $::tif_sram_clocks {
    lassign $entry name root_name
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y

    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net driver x y root
        if {$root ne $root_name} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 13 "no tree leaf of $root_name for $name"
    }
    set target [lindex $best 0]
    for {set level 0} {$level <= $::env(TIF_SRAM_CLOCK_LEVELS)} {incr level} {
        set driver [driver_of $target]
        if {$driver eq "NULL" || ![string match clk* [$driver getName]]} break
        foreach driver_pin [$driver getITerms] {
            if {[$driver_pin isInputSignal] && [$driver_pin getNet] ne "NULL"
                && [[$driver_pin getNet] getSigType] ni {POWER GROUND}} {
                set target [$driver_pin getNet]
            }
        }
    }

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $target
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$inst getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * round(1.5 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 12 "$name clocked through [$buffer getName] from [$target getName]"
    incr index
}
global_connect

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# Timing repair would otherwise resize and swap the threshold of the tree's
# buffers, which undoes its balance.
set_dont_touch [get_cells clkbuf*]
set_dont_touch [get_cells clkload*]

# The port delays count from the mean arrival at the registers, which exists
# only once the tree is built, so the constraints are read again, with the
# shift mode beside them.
source $::env(TIF_ROOT)/flow/modes.tcl

repair_timing_helper
unset_dont_touch [get_cells clkbuf*]
unset_dont_touch [get_cells clkload*]
detailed_placement
check_placement -verbose
