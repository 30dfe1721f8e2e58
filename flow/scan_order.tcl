# ============================================================================
# scan_order.tcl  Scan chains re-ordered by clock arrival after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Returns the SI pins of scan flops that a net reaches, directly or through
# buffers that placement repair put on it.
proc scan_order_si_pins {net {depth 0}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend pins $iterm
        } elseif {$depth < 4 && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set next [[$inst getFirstOutput] getNet]
            if {$next ne "NULL"} {
                lappend pins {*}[scan_order_si_pins $next [expr {$depth + 1}]]
            }
        }
    }
    return $pins
}

# Returns the input pin of the buffer that drives a scan output port, or the
# port itself where no buffer stands in front of it.
proc scan_order_exit {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $bterm
}

# Follows chain N from its scan input to its scan output, and returns the
# net that feeds its first SI, its flops in order, and its exit pin.
proc scan_order_trace {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set exit [scan_order_exit "scan_out\[$index\]"]
    set exit_net [$exit getNet]
    set flops {}
    set entry ""
    while {1} {
        set pins [scan_order_si_pins $net]
        if {[llength $pins] == 0} break
        if {[llength $pins] > 1} {
            utl::error FLW 31 "scan chain $index forks after [$net getName]"
        }
        set pin [lindex $pins 0]
        if {$entry eq ""} {
            set entry [$pin getNet]
        }
        set inst [$pin getInst]
        lappend flops $inst
        if {[llength $flops] > 1000} {
            utl::error FLW 31 "scan chain $index does not end"
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 31 "scan chain $index stops at [$inst getName]"
        }
    }
    if {[llength $flops] == 0} {
        utl::error FLW 31 "scan chain $index holds no flop"
    }
    # The exit must hang on the last flop's output or on a buffer behind it.
    # Repair may also buffer the flop's functional loads, so every buffer
    # branch is followed.
    set reached 0
    set front [list $net]
    for {set level 0} {$level < 5 && !$reached && [llength $front] > 0} {incr level} {
        set next_front {}
        foreach walk $front {
            if {$walk eq $exit_net} {
                set reached 1
                break
            }
            foreach iterm [$walk getITerms] {
                if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    set next [[[$iterm getInst] getFirstOutput] getNet]
                    if {$next ne "NULL"} {
                        lappend next_front $next
                    }
                }
            }
        }
        set front $next_front
    }
    if {!$reached} {
        utl::error FLW 31 "scan chain $index does not reach scan_out\[$index\]"
    }
    list $entry $flops $exit
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend chains [scan_order_trace $index]
}

# ----------------------------------------------------------------------------
# Clock arrival at the slow corner
# ----------------------------------------------------------------------------

# Returns the mean of the early and late arrival of the rising edge of the
# flop's functional clock at its clock pin, in ps.
proc scan_order_arrival {inst clock} {
    set vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0]
    set times {}
    set tags {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            lappend tags [$path tag]
            if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
                dict lappend times $side [$path arrival]
            }
        }
        $paths finish
    }
    if {![dict exists $times min] || ![dict exists $times max]} {
        utl::error FLW 32 "no $clock edge reaches [$inst getName] at the slow corner: [lrange $tags 0 5]"
    }
    sta::time_sta_ui [expr {([tcl::mathfunc::min {*}[dict get $times min]]
                             + [tcl::mathfunc::max {*}[dict get $times max]]) / 2}]
}

proc scan_order_domain {inst} {
    [odb::dbStringProperty_find $inst scan_domain] getValue
}

estimate_parasitics -placement
array unset ::scan_arrival
array set domain_sum {clk_core 0.0 clk_d2d 0.0}
array set domain_count {clk_core 0 clk_d2d 0}
foreach chain $chains {
    foreach inst [lindex $chain 1] {
        set domain [scan_order_domain $inst]
        set time [scan_order_arrival $inst $domain]
        set ::scan_arrival([$inst getName]) $time
        set domain_sum($domain) [expr {$domain_sum($domain) + $time}]
        incr domain_count($domain)
    }
}
foreach domain {clk_core clk_d2d} {
    set domain_mean($domain) [expr {$domain_sum($domain) / max(1, $domain_count($domain))}]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

source $::env(TIF_ROOT)/flow/scan_cone.tcl

proc scan_order_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Returns the flops of a group from the one nearest a point, each followed
# by the nearest one left, and the point where the walk ends.
proc scan_order_walk {members x y} {
    set left {}
    foreach inst $members {
        lappend left [list $inst {*}[scan_order_center $inst]]
    }
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    list $order $x $y
}

# Returns the groups below a branch of the tree in depth-first order, each
# as its list of flops, taking the nearest branch first at every net.
proc scan_order_branches {branch x y} {
    set groups {}
    if {[dict exists $::scan_order_leaves $branch]} {
        lappend groups [dict get $::scan_order_leaves $branch]
        lassign [scan_order_center [lindex $groups end end]] x y
    }
    if {![dict exists $::scan_order_children $branch]} {
        return $groups
    }
    set left [dict get $::scan_order_children $branch]
    while {[llength $left]} {
        set best 0
        set best_reach 1e18
        set index 0
        foreach child $left {
            set reach [scan_order_reach [scan_order_flops $child] $x $y]
            if {$reach < $best_reach} {
                set best $index
                set best_reach $reach
            }
            incr index
        }
        set below [scan_order_branches [lindex $left $best] $x $y]
        lappend groups {*}$below
        lassign [scan_order_center [lindex $below end end]] x y
        set left [lreplace $left $best $best]
    }
    return $groups
}

# Returns every flop of this chain below a branch.
proc scan_order_flops {branch} {
    set flops {}
    if {[dict exists $::scan_order_leaves $branch]} {
        lappend flops {*}[dict get $::scan_order_leaves $branch]
    }
    if {[dict exists $::scan_order_children $branch]} {
        foreach child [dict get $::scan_order_children $branch] {
            lappend flops {*}[scan_order_flops $child]
        }
    }
    return $flops
}

# Returns the distance from a point to the nearest flop of a group.
proc scan_order_reach {members x y} {
    set reach 1e18
    foreach inst $members {
        lassign [scan_order_center $inst] fx fy
        set reach [expr {min($reach, abs($fx - $x) + abs($fy - $y))}]
    }
    return $reach
}

# Returns the nets of the clock tree from its root down to a leaf net,
# through buffers, inverters and clock gates.
proc scan_order_tree_path {net} {
    set name [$net getName]
    if {[info exists ::scan_tree_path($name)]} {
        return $::scan_tree_path($name)
    }
    set path [list $name]
    set walk $net
    for {set level 0} {$level < 32} {incr level} {
        set driver NULL
        foreach iterm [$walk getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set walk [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set walk [[$driver findITerm A] getNet]
        } else {
            break
        }
        if {$walk eq "NULL"} break
        set path [linsert $path 0 [$walk getName]]
    }
    set ::scan_tree_path($name) $path
}

# The flops of one leaf net of the tree stay together as a group, and the
# groups follow the tree depth first, so that neighbours on a chain share
# as much of their clock path as the chain's column allows, and the derate
# on the paths after they part stays small. Below each net the branch
# nearest to where the chain stands goes next, which keeps the chain wire
# short. The chain starts with the latest group that arrives no later than
# the domain's mean, because the scan input budget counts from the mean
# arrival. A flop that takes data from the other domain never ends a chain.
proc scan_order_chain {flops domain mean x y} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set entries {}
    dict for {leaf members} $groups {
        set sum 0.0
        foreach inst $members {
            set sum [expr {$sum + $::scan_arrival([$inst getName])}]
        }
        set path [scan_order_tree_path [[[lindex $members 0] findITerm CLK] getNet]]
        lappend entries [list [expr {$sum / [llength $members]}] $members $path]
    }

    # The start group
    set start ""
    set index 0
    foreach entry $entries {
        set arrival [lindex $entry 0]
        if {$arrival <= $mean && ($start eq "" || $arrival > [lindex $entries $start 0])} {
            set start $index
        }
        incr index
    }
    if {$start eq ""} {
        set arrivals [lmap entry $entries {lindex $entry 0}]
        set start [lsearch -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]
    }
    lassign [scan_order_walk [lindex $entries $start 1] $x $y] order x y
    set entries [lreplace $entries $start $start]

    # The rest, depth first over the branches that hold this chain's flops
    set children {}
    set leaves {}
    set roots {}
    foreach entry $entries {
        lassign $entry arrival members path
        for {set depth 1} {$depth < [llength $path]} {incr depth} {
            set parent [join [lrange $path 0 [expr {$depth - 1}]] " "]
            set child [join [lrange $path 0 $depth] " "]
            if {![dict exists $children $parent] || $child ni [dict get $children $parent]} {
                dict lappend children $parent $child
            }
        }
        dict set leaves [join $path " "] $members
        if {[lindex $path 0] ni $roots} {
            lappend roots [lindex $path 0]
        }
    }
    if {[llength $roots] > 1} {
        utl::error FLW 33 "a $domain chain holds flops of several clock roots: $roots"
    }
    set ::scan_order_children $children
    set ::scan_order_leaves $leaves
    foreach root $roots {
        foreach members [scan_order_branches $root $x $y] {
            lassign [scan_order_walk $members $x $y] walked x y
            lappend order {*}$walked
        }
    }

    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        set foreign [lsearch -all -inline -not -exact [scan_cone_domains [[$inst findITerm D] getNet]] $domain]
        if {[llength $foreign] == 0} break
    }
    if {$index < 0} {
        utl::error FLW 33 "every flop of a $domain chain takes data from another domain"
    }
    if {$index < [llength $order] - 1} {
        set order [concat [lreplace $order $index $index] [list $inst]]
    }
    list $order [dict size $groups]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Removes a buffer left driving nothing once its SI load has moved, and any
# buffer in front of it that then drives nothing.
proc scan_order_sweep {net} {
    if {$net eq "NULL" || [$net getBTermCount] > 0} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    scan_order_sweep $input
}

proc scan_order_wire {order} {
    set wire 0
    for {set position 1} {$position < [llength $order]} {incr position} {
        lassign [scan_order_center [lindex $order [expr {$position - 1}]]] x0 y0
        lassign [scan_order_center [lindex $order $position]] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    ord::dbu_to_microns $wire
}

array unset ::scan_cone_memo
set orders {}
foreach chain $chains {
    set domain [scan_order_domain [lindex $chain 1 0]]
    set box [[$block findBTerm "scan_in\[[llength $orders]\]"] getBBox]
    lappend orders [scan_order_chain [lindex $chain 1] $domain $domain_mean($domain) \
                        [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
}

set order_lines {}
set report_lines {}
set wire_before 0.0
set wire_after 0.0
set index 0
foreach chain $chains ordered $orders {
    lassign $chain entry flops exit
    lassign $ordered order group_count
    set domain [scan_order_domain [lindex $flops 0]]
    set wire_before [expr {$wire_before + [scan_order_wire $flops]}]
    set wire_after  [expr {$wire_after + [scan_order_wire $order]}]

    set old_nets {}
    foreach inst $order {
        set pin [$inst findITerm SI]
        lappend old_nets [$pin getNet]
        $pin disconnect
    }
    set previous $entry
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The scan output buffer is kept from repair, so it is released while
    # its input moves.
    set old_exit [$exit getNet]
    set exit_cell ""
    if {[string match *dbITerm* $exit]} {
        set exit_cell [get_cells [[$exit getInst] getName]]
        unset_dont_touch $exit_cell
    }
    $exit disconnect
    $exit connect $previous
    if {$exit_cell ne ""} {
        set_dont_touch $exit_cell
    }
    foreach net [lsort -unique [concat $old_nets [list $old_exit]]] {
        scan_order_sweep $net
    }

    # Steps against the clock: the capturing flop's clock arrives later
    # than the launching one's.
    set rising 0
    set worst 0.0
    for {set position 1} {$position < [llength $order]} {incr position} {
        set step [expr {$::scan_arrival([[lindex $order $position] getName])
                        - $::scan_arrival([[lindex $order [expr {$position - 1}]] getName])}]
        if {$step > 0.5} {
            incr rising
            set worst [expr {max($worst, $step)}]
        }
    }
    set first $::scan_arrival([[lindex $order 0] getName])
    set last  $::scan_arrival([[lindex $order end] getName])
    lappend report_lines [format "%5d  %-8s  %6d  %6d  %8.0f  %8.1f  %8.1f  %6d  %8.1f" $index $domain \
                              [llength $order] $group_count [scan_order_wire $order] \
                              [expr {$first - $domain_mean($domain)}] [expr {$last - $domain_mean($domain)}] \
                              $rising $worst]
    lappend order_lines "chain $index $domain [llength $order]"
    foreach inst $order {
        lappend order_lines "  [$inst getName]"
    }
    incr index
}

# ----------------------------------------------------------------------------
# Chain order and report
# ----------------------------------------------------------------------------

set order_file [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $order_file [join $order_lines \n]
close $order_file

set header [format "%5s  %-8s  %6s  %6s  %8s  %8s  %8s  %6s  %8s" chain domain flops groups "wire um" \
                "first ps" "last ps" rising "worst ps"]
set report [open $::env(REPORTS_DIR)/scan_order.rpt w]
puts $report "Arrivals at the slow corner against the domain mean: clk_core\
              [format %.1f $domain_mean(clk_core)] ps, clk_d2d [format %.1f $domain_mean(clk_d2d)] ps"
puts $report [format "Chain wire from flop to flop: %.0f um as stitched, %.0f um re-ordered" \
                  $wire_before $wire_after]
puts $report $header
puts $report [join $report_lines \n]
close $report
utl::info FLW 30 [format "%d scan chains re-ordered by clock arrival, chain wire %.0f um (was %.0f um),\
                          order in %s" $chain_count $wire_after $wire_before $::env(RESULTS_DIR)/scan_chains_cts.txt]
