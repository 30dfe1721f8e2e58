# ============================================================================
# views_sdc_check.tcl  Standalone and committed constraints time alike
# ============================================================================

source [file dirname [info script]]/views_session.tcl

set committed_sdc  $::env(VIEWS_SDC)
set standalone_sdc $::env(VIEWS_STANDALONE)
set exception_commands {
    set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
    set_disable_timing set_clock_groups set_clock_sense set_sense set_logic_zero
    set_logic_one set_logic_dc
}

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

# The mode's constraints are written back by the timer and read again by
# stub commands, so both files are compared in one form. A reference pin
# is replaced by its clock arrival, as the timer counts it.
proc object_names {value} {
    lsort -unique -dictionary [join $value]
}

proc canonical {words} {
    join [lmap word $words {
        if {[string is double -strict $word]} { format %.3f $word } else { object_names $word }
    }]
}

proc held_constraints {} {
    global exception_commands
    close [file tempfile file views.sdc]
    write_sdc -digits 6 $file
    set reader [interp create]
    $reader eval {
        set calls {}
        foreach query {get_ports get_pins get_clocks get_cells get_nets get_lib_cells} {
            proc $query {args} [string map [list QUERY $query] {
                lmap name [lindex $args end] { string cat QUERY: $name }
            }]
        }
        proc current_design {args} {}
        proc unknown {args} { lappend ::calls $args }
    }
    $reader eval [list source $file]
    set calls [$reader eval {set calls}]
    interp delete $reader
    file delete $file

    set held [dict create delay {} load {} driver {} exception {} other {}]
    foreach call $calls {
        set command [lindex $call 0]
        set arguments [lrange $call 1 end]
        switch $command {
            set_input_delay - set_output_delay {
                set flags {}
                set reference ""
                set positional {}
                for {set index 0} {$index < [llength $arguments]} {incr index} {
                    set word [lindex $arguments $index]
                    switch -- $word {
                        -clock         { set clock [lindex [lindex $arguments [incr index]] 0] }
                        -reference_pin { set reference [lindex [lindex $arguments [incr index]] 0] }
                        -add_delay     {}
                        default {
                            if {[string match -* $word] && ![string is double -strict $word]} {
                                lappend flags $word
                            } else {
                                lappend positional $word
                            }
                        }
                    }
                }
                lassign $positional value ports
                set clock_name [string range $clock [string length get_clocks:] end]
                set sides [lmap side {max min} { if {"-$side" in $flags || !("-max" in $flags || "-min" in $flags)} { set side } else continue }]
                set edges [lmap edge {rise fall} { if {"-$edge" in $flags || !("-rise" in $flags || "-fall" in $flags)} { set edge } else continue }]
                set kind [expr {$command eq "set_input_delay" ? "input" : "output"}]
                foreach side $sides {
                    set delay $value
                    if {$reference ne ""} {
                        set pin [get_pins [string range $reference [string length get_pins:] end]]
                        set arrival [clock_arrival $pin $clock_name $side]
                        set delay [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
                    }
                    foreach port $ports {
                        foreach edge $edges {
                            dict set held delay "$kind [string range $port 10 end] $clock_name\
                                [expr {"-clock_fall" in $flags ? "fall" : "rise"}] $side $edge" $delay
                        }
                    }
                }
            }
            set_load {
                set ports [lindex $arguments end]
                foreach port $ports {
                    dict set held load "[string range $port 10 end] [canonical [lrange $arguments 0 end-2]]" \
                        [lindex $arguments end-1]
                }
            }
            set_driving_cell {
                foreach port [lindex $arguments end] {
                    dict set held driver [string range $port 10 end] [canonical [lrange $arguments 0 end-1]]
                }
            }
            default {
                set kind [expr {$command in $exception_commands ? "exception" : "other"}]
                dict set held $kind "$command [canonical $arguments]" 1
            }
        }
    }
    return $held
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Worst setup and hold of each clock's endpoints, of every path, and of the
# paths through each port.
proc held_timing {} {
    set timing {}
    foreach side {max min} {
        dict set timing "all $side" [worst_slack -$side]
        foreach clock [all_clocks] {
            set worst 1e30
            foreach end [find_timing_paths -to $clock -path_delay $side -group_path_count 1] {
                set worst [expr {min($worst, [get_property $end slack])}]
            }
            dict set timing "[get_name $clock] $side" $worst
        }
        foreach port [concat [all_inputs] [all_outputs]] {
            dict set timing "port [get_full_name $port] $side" [get_property $port slack_$side]
        }
    }
    return $timing
}

proc settle {} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}

# ----------------------------------------------------------------------------
# Committed file, then the standalone one
# ----------------------------------------------------------------------------

read_sdc $committed_sdc
settle
read_spef $::env(VIEWS_SPEF)
set committed [held_constraints]
set committed_timing [held_timing]

# The helper lists the ports that have a delay with a reference pin and
# refuses a later delay on them, also in another mode, so the list is
# emptied before the second mode. The first set_mode takes over the default
# mode and drops its constraints. Port loads belong to a scene, so the new
# scene is made before the file is read.
set ::clock_arrival::referenced {}
set_mode standalone
define_scene standalone -mode standalone -liberty $liberty_files
read_sdc $standalone_sdc
settle
read_spef -corner standalone $::env(VIEWS_SPEF)
set standalone [held_constraints]
set standalone_timing [held_timing]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set failures {}
proc differ {what key committed_value standalone_value} {
    foreach name {committed_value standalone_value} {
        if {[string is double -strict [set $name]]} {
            set $name [format %.3f [set $name]]
        }
    }
    lappend ::failures [format "  %-10s %-48s %12s %12s" $what $key $committed_value $standalone_value]
}

puts [format "%-26s %10s %10s  %s" "constraint" "committed" "standalone" "differing"]
foreach kind {delay load driver exception other} {
    set committed_items [dict get $committed $kind]
    set standalone_items [dict get $standalone $kind]
    set count 0
    foreach key [lsort -unique [concat [dict keys $committed_items] [dict keys $standalone_items]]] {
        set left [expr {[dict exists $committed_items $key] ? [dict get $committed_items $key] : "missing"}]
        set right [expr {[dict exists $standalone_items $key] ? [dict get $standalone_items $key] : "missing"}]
        if {[string is double -strict $left] && [string is double -strict $right]} {
            set same [expr {abs($left - $right) < 0.002}]
        } else {
            set same [expr {$left eq $right}]
        }
        if {!$same} {
            incr count
            differ $kind $key $left $right
        }
    }
    puts [format "%-26s %10d %10d  %d" $kind [dict size $committed_items] [dict size $standalone_items] $count]
}

puts ""
puts [format "%-26s %12s %12s" "worst slack (ps)" "committed" "standalone"]
set port_count 0
set port_largest 0.0
dict for {key left} $committed_timing {
    set right [dict get $standalone_timing $key]
    if {![string is double -strict $left] || ![string is double -strict $right] || $left > 1e20 || $right > 1e20} {
        if {$left ne $right} {
            differ slack $key $left $right
        }
        continue
    }
    set gap [expr {abs($left - $right)}]
    if {$gap >= 0.01} {
        differ slack $key $left $right
    }
    if {[string match "port *" $key]} {
        incr port_count
        set port_largest [expr {max($port_largest, $gap)}]
    } else {
        puts [format "%-26s %12.3f %12.3f" $key $left $right]
    }
}
puts [format "%-26s %12d %12s" "ports, each side" [expr {$port_count / 2}] "largest gap [format %.4f $port_largest]"]

# Every exception of the standalone file has a comment above it.
set handle [open $standalone_sdc]
set lines [split [read $handle] \n]
close $handle
for {set index 0} {$index < [llength $lines]} {incr index} {
    set word [lindex [regexp -inline {^(\S+)} [lindex $lines $index]] 1]
    if {$word ni $exception_commands} continue
    set above $index
    while {[incr above -1] >= 0 && [lindex $lines $above] ne "" && ![string match #* [lindex $lines $above]]} {}
    if {$above < 0 || ![string match #* [lindex $lines $above]]} {
        lappend failures "  comment    line [expr {$index + 1}] of $standalone_sdc: $word has no reason above it"
    }
}

puts ""
if {[llength $failures]} {
    puts "FAIL  $standalone_sdc differs from $committed_sdc at $corner:"
    puts [format "  %-10s %-48s %12s %12s" kind key committed standalone]
    puts [join [lrange $failures 0 29] \n]
    if {[llength $failures] > 30} {
        puts "  and [expr {[llength $failures] - 30}] more"
    }
    exit 1
}
puts "PASS  $standalone_sdc sets what $committed_sdc sets at $corner"
