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

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM joins the tree net that lies TIF_SRAM_CLOCK_LEVELS levels above
# the leaf buffer nearest its clock pin. That leaf clocks the registers of the
# pin channel, so the SRAM is clocked one or two buffers ahead of them.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    if {![is_leaf $net]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
    lassign [$driver getLocation] x y
    lappend leaves [list $net $driver $x $y]
}

foreach entry $::tif_sram_clocks {
    lassign $entry name root_name
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y

    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net driver x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set target [$block findNet $root_name]
    } else {
        set target [lindex $best 0]
        for {set level 0} {$level < $::env(TIF_SRAM_CLOCK_LEVELS)} {incr level} {
            set driver [driver_of $target]
            if {$driver eq "NULL"} break
            set input ""
            foreach driver_pin [$driver getITerms] {
                if {[$driver_pin isInputSignal] && [$driver_pin getNet] ne "NULL"
                    && [[$driver_pin getNet] getSigType] ni {POWER GROUND}} {
                    set input [$driver_pin getNet]
                }
            }
            if {$input eq ""} break
            set target $input
        }
    }
    $pin connect $target
    utl::info FLW 12 "$name clocked from [$target getName]"
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The port delays count from the mean arrival at the registers, which exists
# only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TIF_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
