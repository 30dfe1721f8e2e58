# ============================================================================
# clock_tree_levels.tcl  Clock tree structure by level and by gate
# ============================================================================

# Reads TREE_DATABASE and writes TREE_REPORT. Each clock is walked from its
# port through buffers, inverters, muxes and clock gates down to register
# and SRAM clock pins. Wire is the routed length where the net is routed,
# else the half perimeter of its pins.

read_db $::env(TREE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_wire {net} {
    global dbu
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {double([$wire getLength]) / $dbu}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# Sink or tree cell
proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

set report [open $::env(TREE_REPORT).part w]
puts $report "database $::env(TREE_DATABASE)"

foreach clock_port {clk_core clk_d2d} {
    set bterm [$block findBTerm $clock_port]
    set root [$bterm getNet]

    # Walk of the tree
    array unset level_cells
    array unset level_wire
    array unset level_sinks
    array unset leaf_sinks
    array unset leaf_span
    array unset leaf_level
    set queue [list [list $root 0]]
    set seen [dict create]
    set max_level 0
    set gates {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_sink $iterm]} {
                lappend sinks $iterm
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [$inst getMaster]
            set child_level [expr {$level + 1}]
            set max_level [expr {max($max_level, $child_level)}]
            if {[string match ICG* [$master getName]]} {
                lappend gates $inst
            }
            lappend level_cells($child_level) [list [$inst getName] [$master getName] [$master isBlock]]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set out_net [$output getNet]
                if {$out_net eq "NULL"} continue
                lappend queue [list $out_net $child_level]
            }
        }
        if {![info exists level_wire($level)]} {
            set level_wire($level) 0.0
            set level_sinks($level) 0
        }
        set level_wire($level) [expr {$level_wire($level) + [net_wire $net]}]
        incr level_sinks($level) [llength $sinks]
        if {[llength $sinks]} {
            set xs {}
            set ys {}
            foreach iterm $sinks {
                lassign [pin_location $iterm] x y
                lappend xs $x
                lappend ys $y
            }
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
            set leaf_sinks([$net getName]) [llength $sinks]
            set leaf_span([$net getName]) $span
            set leaf_level([$net getName]) $level
        }
    }

    # Levels
    puts $report ""
    puts $report "clock $clock_port"
    puts $report [format "%-6s %7s %7s %8s %10s  %s" level cells leaves sinks wire_um masters]
    set total_cells 0
    set total_wire 0.0
    for {set level 0} {$level <= $max_level} {incr level} {
        set masters [dict create]
        set count 0
        if {[info exists level_cells($level)]} {
            foreach cell $level_cells($level) {
                dict incr masters [lindex $cell 1]
                incr count
            }
        }
        set leaves 0
        foreach net [array names leaf_level] {
            if {$leaf_level($net) == $level} {
                incr leaves
            }
        }
        set wire [expr {[info exists level_wire($level)] ? $level_wire($level) : 0.0}]
        set sinks [expr {[info exists level_sinks($level)] ? $level_sinks($level) : 0}]
        set text {}
        foreach master [lsort [dict keys $masters]] {
            lappend text "[regsub {_ASAP7_75t_} $master {_}]:[dict get $masters $master]"
        }
        puts $report [format "%-6d %7d %7d %8d %10.1f  %s" $level $count $leaves $sinks $wire [join $text " "]]
        incr total_cells $count
        set total_wire [expr {$total_wire + $wire}]
    }
    puts $report [format "%-6s %7d %7s %8s %10.1f" total $total_cells - - $total_wire]

    # Leaf nets
    set leaf_count [array size leaf_sinks]
    set sink_total 0
    set span_total 0.0
    set histogram [dict create]
    foreach net [array names leaf_sinks] {
        incr sink_total $leaf_sinks($net)
        set span_total [expr {$span_total + $leaf_span($net)}]
        set bin [expr {min(8, $leaf_sinks($net) / 8)}]
        dict incr histogram $bin
    }
    puts $report [format "leaf_nets %d sinks %d sinks_per_leaf %.2f mean_span_um %.1f" \
        $leaf_count $sink_total [expr {double($sink_total) / max(1, $leaf_count)}] \
        [expr {$span_total / max(1, $leaf_count)}]]
    set text {}
    foreach bin [lsort -integer [dict keys $histogram]] {
        set low [expr {$bin * 8}]
        set label [expr {$bin == 8 ? "64+" : "$low-[expr {$low + 7}]"}]
        lappend text "$label:[dict get $histogram $bin]"
    }
    puts $report "leaf_fanout [join $text { }]"

    # Clock gates
    if {[llength $gates]} {
        puts $report [format "%-40s %6s %6s %8s %8s %8s" gate sinks leaves span_um offset_um buffers]
        set gate_rows {}
        foreach gate $gates {
            set name [$gate getName]
            set xs {}
            set ys {}
            set leaves 0
            set buffers 0
            set stack [list [[$gate findITerm GCLK] getNet]]
            while {[llength $stack]} {
                set stack [lassign $stack net]
                set has_sink 0
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[is_sink $iterm]} {
                        lassign [pin_location $iterm] x y
                        lappend xs $x
                        lappend ys $y
                        set has_sink 1
                        continue
                    }
                    incr buffers
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend stack [$output getNet]
                        }
                    }
                }
                incr leaves $has_sink
            }
            if {![llength $xs]} continue
            set sorted_x [lsort -integer $xs]
            set sorted_y [lsort -integer $ys]
            set span [expr {double([lindex $sorted_x end] - [lindex $sorted_x 0] + [lindex $sorted_y end] - [lindex $sorted_y 0]) / $dbu}]
            set mean_x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
            set mean_y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
            lassign [pin_location [$gate findITerm GCLK]] gate_x gate_y
            set offset [expr {(abs($gate_x - $mean_x) + abs($gate_y - $mean_y)) / $dbu}]
            lappend gate_rows [list $name [llength $xs] $leaves $span $offset $buffers]
        }
        set gate_sinks 0
        set gate_leaves 0
        set gate_buffers 0
        set gate_span 0.0
        set gate_offset 0.0
        foreach row [lsort -index 1 -integer -decreasing $gate_rows] {
            lassign $row name sinks leaves span offset buffers
            puts $report [format "%-40s %6d %6d %8.1f %8.1f %8d" $name $sinks $leaves $span $offset $buffers]
            incr gate_sinks $sinks
            incr gate_leaves $leaves
            incr gate_buffers $buffers
            set gate_span [expr {$gate_span + $span}]
            set gate_offset [expr {$gate_offset + $offset}]
        }
        set gate_count [llength $gate_rows]
        puts $report [format "gates %d sinks %d leaves %d buffers %d mean_span_um %.1f mean_offset_um %.1f" \
            $gate_count $gate_sinks $gate_leaves $gate_buffers [expr {$gate_span / $gate_count}] \
            [expr {$gate_offset / $gate_count}]]
    }
}

puts $report "complete"
close $report
file rename -force $::env(TREE_REPORT).part $::env(TREE_REPORT)
