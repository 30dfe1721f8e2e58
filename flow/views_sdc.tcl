# ============================================================================
# views_sdc.tcl  Standalone constraints of one mode and corner
# ============================================================================

source [file dirname [info script]]/views_session.tcl

set source_sdc $::env(VIEWS_SDC)
set target_sdc $::env(VIEWS_STANDALONE)

# ----------------------------------------------------------------------------
# Recording
# ----------------------------------------------------------------------------

# Each SDC command runs as usual and is recorded with its evaluated
# arguments. Objects are kept as handles and named once the file is read.
# The timer reads the calling frames as lists, so the wrapper avoids {*}.
namespace eval views {
    variable records {}
    variable depth 0
    variable recorded {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
        set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
        set_timing_derate set_operating_conditions set_driving_cell set_drive
        set_input_transition set_load set_fanout_load set_max_transition
        set_max_capacitance set_max_fanout set_input_delay set_output_delay
        set_false_path set_max_delay set_min_delay set_multicycle_path group_path
        set_min_pulse_width set_max_time_borrow set_clock_gating_check set_sense
    }
    variable plain_tcl {set unset incr lappend append for foreach if catch source expr list}
}

foreach command $views::recorded {
    rename ::$command ::views::original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        if {$::views::depth == 0} {
            lappend ::views::records [list COMMAND $args]
        }
        incr ::views::depth
        try {
            uplevel 1 [linsert $args 0 ::views::original_COMMAND]
        } finally {
            incr ::views::depth -1
        }
    }]
}

# ----------------------------------------------------------------------------
# Committed constraints, command by command
# ----------------------------------------------------------------------------

# The file is run as read_sdc runs it, and its comments and blank lines are
# kept in place. Its own banner gives way to the generated one.
set handle [open $source_sdc]
set lines [split [string trimright [read $handle]] \n]
close $handle
set line_number 0
while {[llength $lines] && [string match #* [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
    incr line_number
}

# A grade's file sets its values and sources the constraints of its mode
# beside it. The sourced file's lines take the place of the source line, so
# that its commands keep their comments; its banner is left out.
set script [info script]
info script $source_sdc
set expanded {}
foreach line $lines {
    if {[regexp {^source\s+(.+)$} [string trim $line] -> argument]} {
        set path [uplevel #0 [list subst $argument]]
        if {[file extension $path] eq ".sdc"} {
            set handle [open $path]
            set inner [split [string trimright [read $handle]] \n]
            close $handle
            while {[llength $inner] && [string match #* [lindex $inner 0]]} {
                set inner [lrange $inner 1 end]
            }
            lappend expanded {*}$inner
            continue
        }
    }
    lappend expanded $line
}
set lines $expanded
info script $script

set layout {}
set text ""
set start_line 0
foreach line $lines {
    incr line_number
    if {$text eq "" && ([string trim $line] eq "" || [string match #* [string trim $line]])} {
        lappend layout [list text $line]
        continue
    }
    if {$text eq ""} {
        set start_line $line_number
    }
    append text $line \n
    if {![info complete $text]} {
        continue
    }
    set word [lindex [regexp -inline {^\s*(\S+)} $text] 1]
    if {$word ni $views::recorded && $word ni $views::plain_tcl} {
        error "$source_sdc:$start_line: $word has no standalone form"
    }
    set first [llength $views::records]
    if {[catch {uplevel #0 $text} message]} {
        error "$source_sdc:$start_line: $message"
    }
    lappend layout [list records $first [llength $views::records]]
    set text ""
}

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        views::original_set_propagated_clock $clock
    }
}
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

proc object_query {handles} {
    set groups {}
    foreach handle $handles {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $handle -> type]} {
            return ""
        }
        switch $type {
            Pin         { dict lappend groups get_pins [get_full_name $handle] }
            Port        { dict lappend groups get_ports [get_full_name $handle] }
            Instance    { dict lappend groups get_cells [get_full_name $handle] }
            Net         { dict lappend groups get_nets [get_full_name $handle] }
            Clock       { dict lappend groups get_clocks [get_name $handle] }
            LibertyCell { dict lappend groups get_lib_cells */[get_name $handle] }
            default     { error "no query for a $type" }
        }
    }
    set queries {}
    dict for {query names} $groups {
        set names [lsort -unique -dictionary $names]
        if {[llength $names] <= 4} {
            lappend queries "\[$query {[join $names]}\]"
        } else {
            set rows {}
            for {set index 0} {$index < [llength $names]} {incr index 4} {
                lappend rows "    [join [lrange $names $index $index+3]]"
            }
            lappend queries "\[$query {\n[join $rows \n]\n}\]"
        }
    }
    if {[llength $queries] == 1} {
        return [lindex $queries 0]
    }
    return "\[concat [join $queries]\]"
}

proc argument_text {value} {
    if {$value eq ""} {
        return "{}"
    }
    set query [object_query $value]
    if {$query ne ""} {
        return $query
    }
    if {[string is double -strict $value]} {
        if {[regexp {\.\d{4,}} $value]} {
            return [format %.3f $value]
        }
        return $value
    }
    return [list $value]
}

proc comment_lines {text} {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 78 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " " $word
    }
    lappend lines $line
    return $lines
}

proc command_text {command arguments} {
    return [join [concat [list $command] [lmap value $arguments { argument_text $value }]]]
}

# A port delay that counts from a reference pin is written as a number: the
# reference pin's clock arrival on the same side (late for -max, early for
# -min), added to an input delay and taken from an output delay. The timer
# uses exactly that arrival, so setup and hold at the ports stay the same.
set valued {-clock -reference_pin}
set announced {}
proc port_delay_texts {command arguments} {
    global valued announced corner
    set reference ""
    set clock ""
    set sides {}
    set kept {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $valued} {
            set value [lindex $arguments [incr index]]
            if {$word eq "-reference_pin"} {
                set reference [lindex $value 0]
                continue
            }
            if {![regexp {^_[0-9a-f]+_p_Clock$} $value]} {
                set value [lindex [get_clocks $value] 0]
            }
            set clock [get_name $value]
            lappend kept $word $clock
        } elseif {$word in {-max -min}} {
            lappend sides [string range $word 1 end]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend kept $word
        } else {
            lappend positional $word
        }
    }
    lassign $positional delay ports
    if {$reference eq ""} {
        return [list [command_text $command $arguments]]
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    set texts {}
    set pin_name [get_full_name $reference]
    if {![dict exists $announced $clock $pin_name]} {
        dict set announced $clock $pin_name 1
        lappend texts {*}[comment_lines "$clock budgets count from $pin_name, the register\
            nearest the mean clock arrival, which the clock reaches at\
            [format %.3f [clock_arrival $reference $clock min]] ps early and\
            [format %.3f [clock_arrival $reference $clock max]] ps late at $corner."]
    }
    foreach side $sides {
        set arrival [clock_arrival $reference $clock $side]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend texts [command_text $command [concat $kept -$side [format %.3f $value] [list $ports]]]
    }
    return $texts
}

set mode [file rootname [file tail $source_sdc]]
set output [list \
    "# [string repeat = 76]" \
    "# [file tail $target_sdc]  Standalone $mode constraints at $corner (ps, fF)" \
    "# [string repeat = 76]" \
    ""]
lappend output {*}[comment_lines "Generated by flow/views_sdc.tcl from $source_sdc on\
    the routed block; do not edit. Port budgets that the committed file counts\
    from the mean clock arrival stand here as numbers for this corner."]

foreach item $layout {
    if {[lindex $item 0] eq "text"} {
        lappend output [lindex $item 1]
        continue
    }
    lassign $item kind first last
    foreach record [lrange $views::records $first [expr {$last - 1}]] {
        lassign $record command arguments
        if {$command in {set_input_delay set_output_delay}} {
            lappend output {*}[port_delay_texts $command $arguments]
        } else {
            lappend output [command_text $command $arguments]
        }
    }
}

set propagated [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; get_name $clock }]
lappend output "" \
    "# [string repeat - 76]" \
    "# Clock tree" \
    "# [string repeat - 76]" \
    "" \
    "# The block is routed with its tree built, so every clock is propagated." \
    "set_propagated_clock \[get_clocks {$propagated}\]"

set handle [open $target_sdc w]
puts $handle [join $output \n]
close $handle
puts "wrote $target_sdc from $source_sdc at $corner"
