# ============================================================================
# exception_report.tcl  Endpoints covered by each timing exception
# ============================================================================

source [file join [file dirname [info script]] targets design.tcl]

require_env {EXCEPTION_SDC EXCEPTION_MODE EXCEPTION_REPORT TARGETS_LIBERTY_DIR TARGETS_MACROS}
set mode $::env(EXCEPTION_MODE)
set sdc  $::env(EXCEPTION_SDC)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Which paths an exception matches does not depend on the corner, so the
# typical libraries serve.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set libraries {}
foreach flavor {LVT RVT SLVT} {
    foreach {group release} $releases {
        lappend libraries $::env(TARGETS_LIBERTY_DIR)/asap7sc7p5t_${group}_${flavor}_TT_nldm_$release
    }
}
foreach macro $::env(TARGETS_MACROS) {
    lappend libraries $::env(TARGETS_LIBERTY_DIR)/$macro.lib
}
foreach library $libraries {
    if {![file readable $library] || [catch {read_liberty $library} message]} {
        stop "cannot read $library"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {![file readable $sdc] || [catch {read_sdc $sdc} message]} {
    stop "cannot read $sdc"
}
set_propagated_clock [all_clocks]

# The timer passes no edge through an integrated clock gate whose test
# enable is held at 1, so in shift it would leave every register behind a
# gate untimed. Such test enables are held at 0 here, as in the layout
# flow's shift analysis, so that the counts are those of sign-off's timer.
set gate_tests [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] \
                    -filter "lib_pin_name == SE"]
set held_tests [lsearch -all -inline -exact [lmap pin $gate_tests {sta::pin_sim_logic_value $pin}] 1]
if {[llength $held_tests]} {
    set_case_analysis 0 $gate_tests
    puts "gates      $mode  test enables of [llength $gate_tests] clock gates held at 0 for the count"
}

# Exceptions are found as whole commands at the top level of the file and
# their arguments are substituted in the global scope, where read_sdc left
# the SDC's variables. One inside a loop or a proc would be missed, so the
# command names are also counted in the raw text and the two must agree.
# Disabled arcs and clock groups are not counted here and stop the report.
set kinds {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
           set_disable_timing set_clock_groups}
set channel [open $sdc]
set text [read $channel]
close $channel

set exceptions {}
set command ""
set first 0
set number 0
foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
        if {[regexp {^\s*(#|$)} $line]} continue
        set first $number
    }
    append command $line \n
    if {![info complete $command]} continue
    regexp {^\s*(\S+)} $command -> name
    if {$name in {set_disable_timing set_clock_groups}} {
        stop "[file tail $sdc]:$first: $name is not counted by this report"
    }
    if {$name in $kinds} {
        if {[catch {uplevel #0 "list [string trim $command]"} words]} {
            stop "cannot evaluate [file tail $sdc]:$first: $words"
        }
        lappend exceptions [list $first [string trim [regsub -all {\s*\\\n\s*} $command " "]] $words]
    }
    set command ""
}
set mentions 0
foreach line [split $text \n] {
    if {[regexp {^\s*#} $line]} continue
    foreach kind $kinds {
        incr mentions [regexp -all "(^|\[\\s\\\[\])${kind}(\\s|\$)" $line]
    }
}
if {$mentions != [llength $exceptions]} {
    stop "[file tail $sdc] names $mentions exception commands, of which [llength $exceptions] stand at\
          the top level"
}

# ----------------------------------------------------------------------------
# Matching paths
# ----------------------------------------------------------------------------

# Path filter of an exception and the checks it applies to (max, min or
# both).
proc filter {words} {
    set kind [lindex $words 0]
    set options {}
    set delays {max min}
    for {set index 1} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to -
            -rise_through - -fall_through {
                lappend options [regsub {^-(rise|fall)_} $word -] [lindex $words [incr index]]
            }
            -setup  { set delays max }
            -hold   { set delays min }
            -start - -end - -ignore_clock_latency - -reset_path - -rise - -fall {}
            -comment { incr index }
        }
    }
    switch -- $kind {
        set_max_delay { set delays max }
        set_min_delay { set delays min }
        set_multicycle_path {
            if {$delays eq {max min}} { set delays max }
        }
    }
    list $options $delays
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::env(TARGETS_MACROS)} {
        return macro
    }
    if {![dict exists $::registers [get_full_name $cell]]} {
        return gate
    }
    get_property $pin lib_pin_name
}

# Endpoints of the paths that match a filter, for one kind of check
proc matched {options delay} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay $delay {*}$options -group_path_count 10000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        dict set endpoints [get_full_name $pin] [pin_kind $pin]
    }
    return $endpoints
}

proc endpoint_names {} {
    set names {}
    foreach pin [sta::endpoints] {
        dict set names [get_full_name $pin] [pin_kind $pin]
    }
    return $names
}

proc breakdown {endpoints} {
    set kinds {}
    foreach kind [dict values $endpoints] {
        dict incr kinds $kind
    }
    set text {}
    foreach kind [lsort [dict keys $kinds]] {
        lappend text "$kind [dict get $kinds $kind]"
    }
    join $text ", "
}

# Endpoints with a setup or a hold check, before any exception is removed
set timed 0
foreach pin [sta::endpoints] {
    if {abs([get_property $pin slack_max]) < 1e20 || abs([get_property $pin slack_min]) < 1e20} {
        incr timed
    }
}
set endpoint_count [llength [sta::endpoints]]

# Setup first, with every exception in place. Hold paths under a false path
# do not exist for the timer, so the hold false paths are removed before
# their paths are counted.
set covered {}
foreach exception $exceptions {
    lassign $exception line command words
    if {[lindex $words 0] eq "set_case_analysis"} continue
    lassign [filter $words] options delays
    if {"max" in $delays} {
        dict set covered $line max [matched $options max]
    }
}
foreach exception $exceptions {
    lassign $exception line command words
    if {[lindex $words 0] ne "set_false_path"} continue
    lassign [filter $words] options delays
    if {$delays eq "min"} {
        unset_path_exceptions -hold {*}$options
    } else {
        unset_path_exceptions {*}$options
    }
}
foreach exception $exceptions {
    lassign $exception line command words
    if {[lindex $words 0] eq "set_case_analysis"} continue
    lassign [filter $words] options delays
    if {"min" in $delays} {
        dict set covered $line min [matched $options min]
    }
}

# A constant set by case analysis leaves no path to match. What it covers is
# taken as the endpoints that its removal adds.
set before [endpoint_names]
foreach exception $exceptions {
    lassign $exception line command words
    if {[lindex $words 0] ne "set_case_analysis"} continue
    set value [lindex $words 1]
    set pins [lindex $words 2]
    unset_case_analysis $pins
    find_timing_paths -group_path_count 1
    set added {}
    dict for {name kind} [endpoint_names] {
        if {![dict exists $before $name]} {
            dict set added $name $kind
        }
    }
    dict set covered $line held $added
    set_case_analysis $value $pins
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Each line: exception MODE FILE:LINE CHECK ENDPOINTS (kinds) COMMAND. CHECK
# is setup or hold for a path exception, held for case analysis. The
# endpoints themselves go to a list beside the report.
set report [open $::env(EXCEPTION_REPORT).part w]
set listing [open $::env(EXCEPTION_REPORT).endpoints w]
puts $report "layout       $::env(TARGETS_DEF)"
puts $report "constraints  $sdc"
puts $report "mode         $mode"
set union {}
set total 0
foreach exception $exceptions {
    lassign $exception line command words
    dict for {delay endpoints} [dict get $covered $line] {
        set check [dict get {max setup min hold held held} $delay]
        if {$delay ne "held"} {
            incr total [dict size $endpoints]
            set union [dict merge $union $endpoints]
        }
        foreach name [lsort [dict keys $endpoints]] {
            puts $listing "[file tail $sdc]:$line $check $name"
        }
        puts $report [format "exception  %-5s %-20s %-5s %6d  (%s)  %s" $mode [file tail $sdc]:$line $check \
                          [dict size $endpoints] [breakdown $endpoints] $command]
    }
}

set path_exceptions [llength [lsearch -all -inline -not -index {2 0} $exceptions set_case_analysis]]
puts $report [format "total      %-5s path exceptions %d of %d, endpoints under them %d, distinct %d" \
                  $mode $path_exceptions [llength $exceptions] $total [dict size $union]]
puts $report [format "total      %-5s endpoints %d, timed %d" $mode $endpoint_count $timed]
puts $report "complete"
close $listing
close $report
file rename -force $::env(EXCEPTION_REPORT).part $::env(EXCEPTION_REPORT)
puts "report $::env(EXCEPTION_REPORT)"
