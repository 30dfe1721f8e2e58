# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]

set chain_limit  400
set band_height  [ord::microns_to_dbu 2.0]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

array set domain_flops {clk_core {} clk_d2d {}}
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property ne "NULL"} {
        lappend domain_flops([$property getValue]) $inst
    }
}
set flop_total [expr {[llength $domain_flops(clk_core)] + [llength $domain_flops(clk_d2d)]}]
if {$flop_total == 0} {
    error "scan_stitch: no scan flops; the swap has not run"
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}

set core_flops [llength $domain_flops(clk_core)]
set d2d_flops  [llength $domain_flops(clk_d2d)]

# The link flops always take the three highest-numbered chains, because
# the functional constraints time those scan ports against clk_d2d by
# their numbers.
set link_chains 3
array set chains_of [list clk_core [expr {$chain_count - $link_chains}] clk_d2d $link_chains]
set best_length [expr {max(($core_flops + $chains_of(clk_core) - 1) / $chains_of(clk_core),
                           ($d2d_flops + $link_chains - 1) / $link_chains)}]

puts "scan_stitch: $core_flops clk_core flops on $chains_of(clk_core) chains and $d2d_flops clk_d2d\
      flops on $link_chains chains, longest $best_length"
if {$d2d_flops == 0 || $best_length > $chain_limit} {
    error "scan_stitch: $link_chains link chains and $chains_of(clk_core) core chains cannot hold\
           $d2d_flops and $core_flops flops within $chain_limit"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walks one half of a column in bands of rows, reversing x in every other
# band, upward or downward.
proc scan_serpentine {items band_height direction} {
    set bands {}
    foreach item $items {
        lassign $item inst x y
        dict lappend bands [expr {$y / $band_height}] $item
    }
    set order {}
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
        set keys [lreverse $keys]
    }
    set reverse 0
    foreach key $keys {
        set band [lsort -integer -index 1 [dict get $bands $key]]
        if {$reverse} {
            set band [lreverse $band]
        }
        foreach item $band {
            lappend order [lindex $item 0]
        }
        set reverse [expr {!$reverse}]
    }
    return $order
}

# Each domain is cut into columns of equal flop count. A chain climbs the
# west half of its column and comes back down the east half, so both of its
# ends lie at the south edge beside the scan pins.
set chains {}
foreach domain {clk_core clk_d2d} {
    set items {}
    foreach inst $domain_flops($domain) {
        lappend items [list $inst {*}[scan_center $inst]]
    }
    set items [lsort -integer -index 1 $items]
    set count $chains_of($domain)
    set start 0
    for {set column 0} {$column < $count} {incr column} {
        set end [expr {(($column + 1) * [llength $items]) / $count}]
        set members [lrange $items $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $members] / 2}]
        set order [concat \
            [scan_serpentine [lrange $members 0 [expr {$half - 1}]] $band_height up] \
            [scan_serpentine [lrange $members $half end] $band_height down]]
        set x_sum 0
        foreach item $members {
            incr x_sum [lindex $item 1]
        }
        lappend chains [list $domain [expr {$x_sum / max(1, [llength $members])}] $order]
    }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

source $::env(TIF_ROOT)/flow/scan_cone.tcl

# A flop whose data comes from the other domain (a synchronizer's first
# stage or a FIFO read register) never ends a chain, because crossings
# would then see it drive scan_out. The nearest other flop takes its place.
array unset ::scan_cone_memo
set moved_ends 0
set checked {}
foreach chain $chains {
    lassign $chain domain x order
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        set foreign [lsearch -all -inline -not -exact [scan_cone_domains [[$inst findITerm D] getNet]] $domain]
        if {[llength $foreign] == 0} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: every flop of a $domain chain takes data from another domain"
    }
    if {$index < [llength $order] - 1} {
        set order [concat [lreplace $order $index $index] [list $inst]]
        incr moved_ends
    }
    lappend checked [list $domain $x $order]
}
set chains $checked

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

proc scan_port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return 0
}

# Within a domain, chains and ports pair off in order of x.
set core_ports {}
set d2d_ports  {}
for {set index 0} {$index < $chain_count} {incr index} {
    if {$index < $chains_of(clk_core)} {
        lappend core_ports [list $index [scan_port_x "scan_in\[$index\]"]]
    } else {
        lappend d2d_ports [list $index [scan_port_x "scan_in\[$index\]"]]
    }
}
set core_ports [lsort -integer -index 1 $core_ports]
set d2d_ports  [lsort -integer -index 1 $d2d_ports]

set numbered {}
foreach domain {clk_core clk_d2d} ports [list $core_ports $d2d_ports] {
    set domain_chains {}
    foreach chain $chains {
        if {[lindex $chain 0] eq $domain} {
            lappend domain_chains $chain
        }
    }
    set domain_chains [lsort -integer -index 1 $domain_chains]
    foreach chain $domain_chains port $ports {
        lappend numbered [list [lindex $port 0] [lindex $chain 0] [lindex $chain 2]]
    }
}
set chains [lsort -integer -index 0 $numbered]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Removes the tie cells and buffers left driving nothing once scan_out is
# taken from the chain.
proc scan_sweep {net} {
    if {[$net getBTermCount] > 0} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set inputs {}
    if {$driver ne "NULL"} {
        if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
            return
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        scan_sweep $input
    }
}

# The chain's first SI takes scan_in, behind any port buffer.
proc scan_input_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    while {[$net getITermCount] == 1} {
        set sink [$net get1stITerm]
        set inst [$sink getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            break
        }
        set next [[$inst getFirstOutput] getNet]
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    return $net
}

# The chain's last QN takes over scan_out from the tie of the RTL. A port
# buffer is kept, and a tie left driving nothing is removed. Synthesis may
# have named the shared tie net after the port, so that net is renamed to
# keep the port's name for the port alone.
proc scan_output_connect {name chain_net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set driver NULL
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]] && [$net getITermCount] == 1} {
        set input [$driver findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $chain_net
    } else {
        set old $net
        $bterm disconnect
        $bterm connect $chain_net
    }
    if {$old ne "NULL"} {
        if {[$old getName] eq $name} {
            $old rename [regsub -all {[][]} "${name}_tie" _]
        }
        scan_sweep $old
    }
}

set enable_net [[$block findBTerm scan_en] getNet]
set order_lines {}
set report_lines {}
foreach chain $chains {
    lassign $chain index domain order
    set previous [scan_input_net "scan_in\[$index\]"]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    scan_output_connect "scan_out\[$index\]" $previous

    lappend order_lines "chain $index $domain [llength $order]"
    foreach inst $order {
        lappend order_lines "  [$inst getName]"
    }
    set wire 0
    for {set position 1} {$position < [llength $order]} {incr position} {
        lassign [scan_center [lindex $order [expr {$position - 1}]]] x0 y0
        lassign [scan_center [lindex $order $position]] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    lappend report_lines [format "%5d  %-8s  %6d  %8.0f  %s" $index $domain [llength $order] \
                              [ord::dbu_to_microns $wire] [[lindex $order end] getName]]
}

# No scan input may be left on scan_en.
foreach iterm [$enable_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        error "scan_stitch: [[$iterm getInst] getName] is left out of every chain"
    }
}

# ----------------------------------------------------------------------------
# Chain order and report
# ----------------------------------------------------------------------------

set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
set order_file [open $results_dir/scan_chains.txt w]
puts $order_file [join $order_lines \n]
close $order_file

puts "scan_stitch: [llength $chains] chains, $moved_ends chain ends moved off crossings, order in $results_dir/scan_chains.txt"
puts [format "scan_stitch: %5s  %-8s  %6s  %8s  %s" chain domain flops "wire um" "last flop"]
foreach line $report_lines {
    puts "scan_stitch: $line"
}
if {[info exists ::env(REPORTS_DIR)]} {
    set report [open $::env(REPORTS_DIR)/scan_stitch.rpt w]
    puts $report [format "%5s  %-8s  %6s  %8s  %s" chain domain flops "wire um" "last flop"]
    puts $report [join $report_lines \n]
    close $report
}
