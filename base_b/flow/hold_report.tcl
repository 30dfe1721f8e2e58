# ============================================================================
# hold_report.tcl  Hold endpoints under the repair margin, by kind
# ============================================================================

# Counts the endpoints that hold repair will take on, by the kind of pin
# they end at, with the worst slack of each kind over both modes.
set margin $::env(HOLD_SLACK_MARGIN)
set counts {}
set worst {}
set listed {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[sta::Pin_is_top_level_port $pin]} {
        set kind port
    } elseif {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set kind sram
    } else {
        set kind [get_property $pin lib_pin_name]
        set start [get_property $path startpoint]
        if {[sta::Pin_is_top_level_port $start]} {
            set kind "$kind from port"
        }
    }
    lappend listed [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $pin]]
    dict incr counts $kind
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
    }
}
set report [open $::env(REPORTS_DIR)/hold_endpoints.rpt w]
puts $report [format "Hold endpoints under the %s ps repair margin, both modes" $::env(HOLD_SLACK_MARGIN)]
puts $report [format "%-16s  %8s  %9s" kind endpoints "worst ps"]
foreach kind [lsort [dict keys $counts]] {
    puts $report [format "%-16s  %8d  %9.1f" $kind [dict get $counts $kind] [dict get $worst $kind]]
}
puts $report "\nWorst endpoints"
foreach item [lrange [lsort -real -index 0 $listed] 0 19] {
    puts $report [format "%9.1f  %s -> %s" {*}$item]
}
close $report

# The worst path before repair goes to the log in full.
if {[llength $listed]} {
    report_checks -path_delay min -to [lindex [lsort -real -index 0 $listed] 0 2] \
        -format full_clock_expanded -digits 1
}
