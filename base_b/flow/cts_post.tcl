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

# Returns the mean of the early and late arrival of the rising clk_core edge
# at a pin at the slow corner, in ps, or "" where no clock reaches it.
proc slow_arrival {pin} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ clk_core \^ \(clock prop} [$path tag]]} {
                dict lappend times $side [$path arrival]
            }
        }
        $paths finish
    }
    if {![dict exists $times min] || ![dict exists $times max]} {
        return ""
    }
    set early [tcl::mathfunc::min {*}[dict get $times min]]
    set late  [tcl::mathfunc::max {*}[dict get $times max]]
    sta::time_sta_ui [expr {($early + $late) / 2}]
}

# Returns the tree nets from a leaf up to the root, leaf first.
proc tree_path {net} {
    set nets [list $net]
    for {set level 0} {$level < 32} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match clk* [$driver getName]]} break
        set input ""
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"
                && [[$pin getNet] getSigType] ni {POWER GROUND}} {
                set input [$pin getNet]
            }
        }
        if {$input eq ""} break
        set net $input
        lappend nets $net
    }
    return $nets
}

# Returns the earliest and latest arrival over the clk_core registers. The
# timer counts the SRAMs as registers too, so they are left out.
set ::register_clock_pins {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend ::register_clock_pins $pin
    }
}

proc register_span {} {
    set early 1e30
    set late -1e30
    foreach pin $::register_clock_pins {
        set time [slow_arrival $pin]
        if {$time eq ""} continue
        set early [expr {min($early, $time)}]
        set late  [expr {max($late, $time)}]
    }
    list $early $late
}

# Each SRAM gets a buffer of its own beside its clock pin, first on the tree
# two levels above the leaf net nearest the pin. Hanging the 25 fF clock pins on tree nets directly
# slowed the channel registers by over 100 ps.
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
set srams {}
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
    set taps [tree_path [lindex $best 0]]
    set first [lindex $taps [expr {min(2, [llength $taps] - 1)}]]

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $first
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$inst getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * round(1.5 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    lappend srams [list $name $buffer $taps $first]
    incr index
}
global_connect
estimate_parasitics -placement

# Tap by arrival
# The candidate taps of an SRAM are the nets of the tree's own buffers from
# its leaf up to the root. All SRAMs are tried at one level a round, since
# the wire from a higher net to the buffer adds delay that only a
# measurement shows. Each keeps the net that clocks it closest to
# TIF_SRAM_CLOCK_OFFSET ahead of the earliest register, with the latest
# register within TIF_SRAM_CLOCK_SKEW of it (plan, section 5.5). A later
# change of the tree then moves the tap, not the offset.
set target   $::env(TIF_SRAM_CLOCK_OFFSET)
set skew_cap $::env(TIF_SRAM_CLOCK_SKEW)

proc candidates {taps} {
    set nets {}
    foreach tap [lrange $taps 1 end] {
        set driver [driver_of $tap]
        if {$driver ne "NULL" && [string match clkbuf_* [$driver getName]]
            && ![string match clkbuf_port_* [$driver getName]]} {
            lappend nets $tap
        }
    }
    return $nets
}

# Hangs each SRAM's buffer on the given net, and returns the error of each
# against the target, or 1e30 where the skew cap is broken.
proc try_taps {srams nets} {
    foreach sram $srams net $nets {
        set pin [[lindex $sram 1] findITerm A]
        $pin disconnect
        $pin connect $net
    }
    estimate_parasitics -placement
    lassign [register_span] early late
    set errors {}
    foreach sram $srams {
        set arrival [slow_arrival [sta::find_pin [lindex $sram 0]/clk]]
        if {$arrival eq "" || $late - $arrival > $::env(TIF_SRAM_CLOCK_SKEW)} {
            lappend errors 1e30
        } else {
            lappend errors [expr {abs($early - $arrival - $::env(TIF_SRAM_CLOCK_OFFSET))}]
        }
    }
    return $errors
}

set choices {}
set depth 0
foreach sram $srams {
    set nets [candidates [lindex $sram 2]]
    lappend choices $nets
    set depth [expr {max($depth, [llength $nets])}]
}
set best_nets   [lmap nets $choices {lindex $nets 0}]
set best_errors [lmap nets $choices {expr 1e30}]
for {set level 0} {$level < $depth} {incr level} {
    set trial [lmap nets $choices {lindex $nets [expr {min($level, [llength $nets] - 1)}]}]
    foreach net $trial error [try_taps $srams $trial] index [lsearch -all $srams *] {
        if {$error < [lindex $best_errors $index]} {
            lset best_nets $index $net
            lset best_errors $index $error
        }
    }
}

# Trim
# The chosen taps load the tree differently from the rounds, so each SRAM
# that lands over 10 ps off is tried one level nearer its target.
set errors [try_taps $srams $best_nets]
set early_late [register_span]
set trial $best_nets
foreach sram $srams nets $choices net $best_nets error $errors index [lsearch -all $srams *] {
    if {$error <= 10} continue
    set arrival [slow_arrival [sta::find_pin [lindex $sram 0]/clk]]
    set step [expr {[lindex $early_late 0] - $arrival > $target ? -1 : 1}]
    set position [expr {[lsearch -exact $nets $net] + $step}]
    if {$position >= 0 && $position < [llength $nets]} {
        lset trial $index [lindex $nets $position]
    }
}
set trial_errors [try_taps $srams $trial]
set chosen_taps {}
foreach net $best_nets error $errors other $trial other_error $trial_errors {
    lappend chosen_taps [expr {$other_error < $error ? $other : $net}]
}
try_taps $srams $chosen_taps

# A tap behind a clock gate would stop the SRAM's clock whenever the gate
# closes. The candidates come from ungated paths only, and this holds it.
foreach sram $srams net $chosen_taps entry $::tif_sram_clocks {
    if {[root_of $net] ne [lindex $entry 1]} {
        utl::error FLW 19 "[lindex $sram 0] tapped from [$net getName], which a clock gate or another root drives"
    }
}

lassign [register_span] register_early register_late
utl::info FLW 15 [format "clk_core registers at the slow corner: %.1f to %.1f ps" \
                      $register_early $register_late]
foreach sram $srams chosen $chosen_taps {
    lassign $sram name buffer taps
    set arrival [slow_arrival [sta::find_pin $name/clk]]
    utl::info FLW 16 [format "%s clocked through %s from %s, level %d of %d, at %.1f ps,\
                              %.1f ps ahead of the earliest register" \
                          $name [$buffer getName] [$chosen getName] [lsearch -exact $taps $chosen] \
                          [expr {[llength $taps] - 1}] $arrival [expr {$register_early - $arrival}]]
}

# ----------------------------------------------------------------------------
# Spare flop clocks
# ----------------------------------------------------------------------------

# Returns the clock gate above a tree net, or NULL on an ungated path.
proc gate_of {net} {
    for {set level 0} {$level < 32} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![string match clk* [$driver getName]]} {
            return NULL
        }
        set input ""
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"
                && [[$pin getNet] getSigType] ni {POWER GROUND}} {
                set input [$pin getNet]
            }
        }
        if {$input eq ""} {
            return NULL
        }
        set net $input
    }
    return NULL
}

# Each spare flop goes on the nearest leaf behind a clock gate of its own
# root. A gated leaf runs in a few percent of the cycles at the workload,
# where one on the free tree cost the 40 spare flops 0.06 mW. An ECO that
# uses a spare flop moves its clock pin to a free leaf.
set gated_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || ![is_leaf $net]} continue
    set gate [gate_of $net]
    if {$gate eq "NULL"} continue
    set driver [driver_of $net]
    lassign [$driver getLocation] x y
    lappend gated_leaves [list $net $x $y [root_of [[$gate findITerm CLK] getNet]]]
}

set spare_wire 0
foreach entry $::tif_spare_clocks {
    lassign $entry name root_name
    set pin [[$block findInst $name] findITerm CLK]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf $gated_leaves {
        lassign $leaf net x y root
        if {$root ne $root_name} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 39 "no gated leaf of $root_name for $name"
    }
    $pin connect $best
    set spare_wire [expr {$spare_wire + $best_distance}]
}
if {[llength $::tif_spare_clocks] > 0} {
    utl::info FLW 43 [format "%d spare flops on gated leaves, %.1f um from the leaf driver on average" \
        [llength $::tif_spare_clocks] [expr {$spare_wire / [llength $::tif_spare_clocks] / double($dbu)}]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(TIF_ROOT)/flow/scan_order.tcl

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
source $::env(TIF_ROOT)/flow/scan_clock.tcl
source $::env(TIF_ROOT)/flow/hold_report.tcl

repair_timing_helper
unset_dont_touch [get_cells clkbuf*]
unset_dont_touch [get_cells clkload*]
detailed_placement
check_placement -verbose
