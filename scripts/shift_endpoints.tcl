# ============================================================================
# shift_endpoints.tcl  Endpoints timed for hold by one set of constraints
# ============================================================================

source [file join [file dirname [info script]] targets design.tcl]

require_env {ENDPOINTS_SDC ENDPOINTS_LIST TARGETS_LIBERTY_DIR TARGETS_MACROS}

# Libraries
# Which endpoints are timed does not depend on the corner.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach flavor {LVT RVT SLVT} {
    foreach {group release} $releases {
        set library $::env(TARGETS_LIBERTY_DIR)/asap7sc7p5t_${group}_${flavor}_TT_nldm_$release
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

# Constraints
set ::clock_tree_built 1
if {[catch {read_sdc $::env(ENDPOINTS_SDC)} message]} {
    stop "cannot read $::env(ENDPOINTS_SDC): $message"
}
set_propagated_clock [all_clocks]

# Endpoints
# Every register and macro input with a hold check, one line each. Outputs
# are left out, and so are the SE pins, since the flow times scan_en in
# shift and sign-off holds it constant.
set names {}
foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin lib_pin_name] eq "SE"} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) >= 1e29} continue
    lappend names [get_full_name $pin]
}
if {[llength $names] == 0} {
    stop "no endpoint is timed for hold under $::env(ENDPOINTS_SDC)"
}
set channel [open $::env(ENDPOINTS_LIST) w]
puts $channel [join [lsort -unique $names] \n]
close $channel
figure hold_endpoints [llength [lsort -unique $names]]
puts PASS
