# ============================================================================
# scan_clock.tcl  scan_clk delayed to the link tree in shift
# ============================================================================

# In shift, scan_clk drives both trees, and the link tree, which is far
# smaller, reached its registers about 110 ps before the core tree at SS.
# Every capture path from a link register into a core register then needed
# hold buffers. Buffers on the scan_clk branch to the link tree's mux alone
# delay that tree in shift only, until the mean arrivals of the two trees
# meet at the fast corner. The functional clocks do not pass them.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Returns the first cell behind a port that is no buffer, with the pins by
# which the port reaches it.
proc scan_clock_mux_pins {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set level 0} {$level < 8} {incr level} {
        set next NULL
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] getFirstOutput] getNet]
            } else {
                lappend pins $iterm
            }
        }
        if {[llength $pins]} {
            return $pins
        }
        if {$next eq "NULL"} break
        set net $next
    }
    return {}
}

# The link tree's mux is the cell behind clk_d2d, and its scan_clk pins are
# those that scan_clk reaches.
set link_pins [scan_clock_mux_pins clk_d2d]
set link_mux  [[lindex $link_pins 0] getInst]
set scan_pins {}
foreach iterm [scan_clock_mux_pins scan_clk] {
    if {[$iterm getInst] eq $link_mux} {
        lappend scan_pins $iterm
    }
}
if {[llength $link_pins] == 0 || [llength $scan_pins] == 0} {
    utl::error FLW 34 "no clock mux of the link tree with scan_clk pins"
}

# Returns the mean shift arrival of scan_clk at the clock pins of every
# fourth scan flop of a domain at the fast corner, in ps.
proc scan_clock_mean {domain} {
    set sum 0.0
    set count 0
    set index 0
    foreach inst [[ord::get_db_block] getInsts] {
        set property [odb::dbStringProperty_find $inst scan_domain]
        if {$property eq "NULL" || [$property getValue] ne $domain} continue
        if {[incr index] % 4} continue
        set vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ shift_fast \S+ scan_clk \^ \(clock prop} [$path tag]]} {
                    lappend times [$path arrival]
                }
            }
            $paths finish
        }
        if {[llength $times] < 2} continue
        set sum [expr {$sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 34 "no scan_clk edge reaches the $domain flops in shift"
    }
    sta::time_sta_ui [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Delay to the link tree
# ----------------------------------------------------------------------------

# Each buffer goes in front of the last, on the straight line from the mux
# back towards the scan_clk pin. Buffers are added while the gap left is
# more than half the delay that the last one added.
set buffer_cell $::env(TIF_SCAN_CLOCK_BUFFER)
set scan_box [[$block findBTerm scan_clk] getBBox]
lassign [$link_mux getLocation] mux_x mux_y
set pin_y [$scan_box yMax]
set loads [lmap iterm $scan_pins {format "%s/%s" [$link_mux getName] [[$iterm getMTerm] getName]}]
set load_pin [lindex $scan_pins 0]

estimate_parasitics -placement
set gap [expr {[scan_clock_mean clk_core] - [scan_clock_mean clk_d2d]}]
utl::info FLW 35 [format "scan_clk mean arrival at the fast corner: core tree less link tree %.1f ps" $gap]
set count 0
set step 10.0
set link_buffers {}
while {$count < 24 && $gap > $step / 2} {
    set y [expr {$mux_y - ($count + 1) * ($mux_y - $pin_y) / 26}]
    insert_buffer -load_pins [get_pins $loads] -buffer_cell $buffer_cell \
        -location [list [expr {double($mux_x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_scan_link_$count -net_name clknet_scan_link_$count
    set net [$load_pin getNet]
    set buffer NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    $net setSigType CLOCK
    lappend link_buffers [$buffer getName]
    set loads [list [$buffer getName]/A]
    set load_pin [$buffer findITerm A]
    estimate_parasitics -placement
    set next [expr {[scan_clock_mean clk_core] - [scan_clock_mean clk_d2d]}]
    set step [expr {max(1.0, $gap - $next)}]
    set gap $next
    incr count
}
foreach name $link_buffers {
    set_dont_touch [get_cells $name]
}
utl::info FLW 36 [format "%d buffers on scan_clk to the link tree, core tree less link tree now %.1f ps" \
                          $count $gap]

# The port budgets count from the mean register arrival of scan_clk, which
# the buffers moved, so the shift constraints are read again.
read_sdc -mode shift $::env(TIF_SHIFT_SDC)
