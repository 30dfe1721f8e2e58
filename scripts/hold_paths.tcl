# ============================================================================
# hold_paths.tcl  Worst hold path through each hold buffer
# ============================================================================

source [file join [file dirname [info script]] targets/design.tcl]

require_env {TARGETS_SPEF TARGETS_SDC TARGETS_MODE TARGETS_CORNER TARGETS_LIBERTY_DIR
             TARGETS_MACROS HOLD_PATHS}
set mode   $::env(TARGETS_MODE)
set corner $::env(TARGETS_CORNER)
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Libraries, parasitics and constraints
# ----------------------------------------------------------------------------

set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach flavor {LVT RVT SLVT} {
    foreach {group release} $releases {
        set library $::env(TARGETS_LIBERTY_DIR)/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
        if {[catch {read_liberty $library}]} {
            stop "cannot read $library"
        }
    }
}
foreach macro $::env(TARGETS_MACROS) {
    if {[catch {read_liberty $::env(TARGETS_LIBERTY_DIR)/$macro.lib}]} {
        stop "cannot read $macro.lib"
    }
}
if {[catch {read_spef $::env(TARGETS_SPEF)}]} {
    stop "cannot read $::env(TARGETS_SPEF)"
}

# The gates' test enables are held at 0, as in the timing check, so that
# shift times the registers behind them.
set gate_tests [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] \
                    -filter "lib_pin_name == SE"]
if {[llength $gate_tests]} {
    set_case_analysis 0 $gate_tests
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(TARGETS_SDC)} message]} {
    stop "cannot read $::env(TARGETS_SDC): $message"
}
set_propagated_clock [all_clocks]
read_spef $::env(TARGETS_SPEF)

# ----------------------------------------------------------------------------
# Clock structure of a register
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Returns {domain gate leaf} of an instance's clock pin: the functional
# clock port at its tree's root mux, the clock gate above it (or -), and the
# net at the pin.
proc clock_of {inst} {
    set key [$inst getName]
    if {[info exists ::clock_memo($key)]} {
        return $::clock_memo($key)
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm clk]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return [set ::clock_memo($key) {- - -}]
    }
    set leaf [[$pin getNet] getName]
    set gate -
    set net [$pin getNet]
    set domain -
    for {set level 0} {$level < 64} {incr level} {
        if {[$net getBTermCount] > 0} {
            set domain [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq "-"} {
                set gate [$cell getName]
            }
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match OA222* $master]} {
            set net [[$cell findITerm B2] getNet]
        } else {
            set next NULL
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"
                    && [[$input getNet] getSigType] ni {POWER GROUND}} {
                    set next [$input getNet]
                }
            }
            if {$next eq "NULL"} break
            set net $next
        }
    }
    set ::clock_memo($key) [list $domain $gate $leaf]
}

# Describes one end of a path: pin, library pin, kind, domain, gate, leaf.
proc path_end {pin} {
    set name [get_full_name $pin]
    if {[sta::Pin_is_top_level_port $pin]} {
        return [list $name port port - - -]
    }
    set inst [$::block findInst [get_full_name [$pin instance]]]
    set master [$inst getMaster]
    set lib_pin [get_property $pin lib_pin_name]
    if {[$master isBlock]} {
        return [list $name $lib_pin macro {*}[clock_of $inst]]
    }
    list $name $lib_pin register {*}[clock_of $inst]
}

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

# With HOLD_REPORT_PATHS set, the session only reports the worst min path
# between each pair of pins listed there, one pair a line.
if {[info exists ::env(HOLD_REPORT_PATHS)]} {
    set list [open $::env(HOLD_REPORT_PATHS)]
    set pairs [split [string trim [read $list]] \n]
    close $list
    set part $::env(HOLD_PATHS).part
    close [open $part w]
    foreach pair $pairs {
        lassign [split $pair \t] title from to
        # A register start is given by its output pin, which the path
        # passes through.
        if {[llength [get_ports -quiet $from]]} {
            set start [list -from [get_ports $from]]
        } else {
            set start [list -through [sta::find_pin $from]]
        }
        set to_pin [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [sta::find_pin $to]}]
        set out [open $part a]
        puts $out "== $title ($mode $corner)"
        close $out
        report_checks -path_delay min {*}$start -to $to_pin -format full_clock_expanded \
            -fields {fanout cap slew} -digits 1 >> $part
    }
    file rename -force $::env(HOLD_PATHS).part $::env(HOLD_PATHS)
    puts "hold_paths: [llength $pairs] paths reported in $::env(HOLD_PATHS)"
    exit 0
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Hold repair puts its buffers in front of the loads that it repairs, so the
# pins that a buffer serves are found by following its output through other
# buffers. A load that is no buffer ends the walk.
proc served_pins {inst} {
    set pins {}
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match hold* [$load getName]] && [regexp {^BUF} [[$load getMaster] getName]]} {
            lappend pins {*}[served_pins $load]
        } else {
            lappend pins [list [$load getName] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName] port]
    }
    return $pins
}

# The library pins that a buffer's output reaches through any buffers and
# inverters, for a buffer that no timed path crosses
proc final_pins {inst {depth 0}} {
    set pins {}
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || $depth > 16} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
            lappend pins {*}[final_pins $load [expr {$depth + 1}]]
        } else {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# The worst min path into each served pin, found once a pin
proc worst_into {key} {
    if {[info exists ::worst_memo($key)]} {
        return $::worst_memo($key)
    }
    lassign $key inst_name pin_name
    if {$pin_name eq "port"} {
        set pin [get_ports $inst_name]
    } else {
        set pin [sta::find_pin $inst_name/$pin_name]
    }
    # A chain of hold buffers can end at a repair buffer or an inverter ahead
    # of the register, so a served pin that ends no path is passed through.
    set best ""
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths] && $pin_name ne "port"} {
        set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
    }
    foreach path $paths {
        if {$best eq "" || [get_property $path slack] < [get_property $best slack]} {
            set best $path
        }
    }
    if {$best eq ""} {
        return [set ::worst_memo($key) {}]
    }
    set ::worst_memo($key) [list [get_property $best slack] [get_property $best startpoint] \
                                [get_property $best endpoint]]
}

# Describes one end of a path: pin, library pin, kind, domain, gate, leaf.
proc path_end {pin} {
    set name [get_full_name $pin]
    if {[sta::Pin_is_top_level_port $pin]} {
        return [list $name port port - - -]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set lib_pin [get_property $pin lib_pin_name]
    if {[[$inst getMaster] isBlock]} {
        return [list $name $lib_pin macro {*}[clock_of $inst]]
    }
    list $name $lib_pin register {*}[clock_of $inst]
}

# One line a hold buffer: the worst min path into the pins that it serves
# in this mode and corner, with both ends described. A buffer whose pins no
# timed path reaches is written with slack "none".
set out [open $::env(HOLD_PATHS).part w]
puts $out [join {buffer master area mode slack start start_pin start_kind start_domain start_gate start_leaf
                 end end_pin end_kind end_domain end_gate end_leaf} \t]
set count 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    if {![standard_cell $master]} continue
    set name [$inst getName]
    set area [format %.4f [cell_area $master]]
    set best {}
    foreach key [lsort -unique [served_pins $inst]] {
        set worst [worst_into $key]
        if {[llength $worst] && ($best eq {} || [lindex $worst 0] < [lindex $best 0])} {
            set best $worst
        }
    }
    if {$best eq {}} {
        set kinds [lsort -unique [final_pins $inst]]
        puts $out [join [list $name [$master getName] $area $mode none - - - - - - - [join $kinds ,]] \t]
        continue
    }
    lassign $best slack start end
    puts $out [join [list $name [$master getName] $area $mode [format %.2f $slack] \
                         {*}[path_end $start] {*}[path_end $end]] \t]
    incr count
}
close $out
file rename -force $::env(HOLD_PATHS).part $::env(HOLD_PATHS)
puts "hold_paths: $count buffers on timed paths in $mode $corner, written to $::env(HOLD_PATHS)"
