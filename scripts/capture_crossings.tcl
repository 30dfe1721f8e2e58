# ============================================================================
# capture_crossings.tcl  Shift timing of the paths between the two trees
# ============================================================================

source [file join [file dirname [info script]] targets/design.tcl]

require_env {TARGETS_SPEF TARGETS_CORNER TARGETS_LIBERTY_DIR TARGETS_MACROS CROSSINGS_REPORT}
set corner $::env(TARGETS_CORNER)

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

# Capture: scan_en at 0, so the D inputs are timed on scan_clk, and the
# gates follow their functional enables.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(TARGETS_SDC)} message]} {
    stop "cannot read $::env(TARGETS_SDC): $message"
}
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(TARGETS_SPEF)

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Each line: crossing NAME LAUNCH ENDPOINTS HOLD_PS SETUP_PS, worst over the
# paths from the group's launch registers, in the other tree, to its
# capture registers.
set groups {
    pointer_sync_core  clk_core
        {u_d2d.u_rx_*_fifo.read_gray* u_d2d.u_tx_*_fifo.write_gray*}
        {u_d2d.u_rx_*_fifo.u_read_pointer_sync.first_stage* u_d2d.u_tx_*_fifo.u_write_pointer_sync.first_stage*}
    walk_done_sync     clk_core
        {}
        {u_d2d.u_walk_done_sync.first_stage*}
    tx_fifo_output     clk_core
        {u_d2d.u_tx_*_fifo.memory*}
        {u_d2d.u_tx_*_fifo.read_data*}
    pointer_sync_link  clk_d2d
        {u_d2d.u_rx_*_fifo.write_gray* u_d2d.u_tx_*_fifo.read_gray*}
        {u_d2d.u_rx_*_fifo.u_write_pointer_sync.first_stage* u_d2d.u_tx_*_fifo.u_read_pointer_sync.first_stage*}
    rx_fifo_output     clk_d2d
        {u_d2d.u_rx_*_fifo.memory*}
        {u_d2d.u_rx_*_fifo.read_data*}
}

proc cells_of {patterns} {
    set cells {}
    foreach pattern $patterns {
        lappend cells {*}[get_cells -quiet $pattern]
    }
    return $cells
}

set report [open $::env(CROSSINGS_REPORT) w]
puts $report "layout  $::env(TARGETS_DEF)"
puts $report "corner  $corner"
set total 0
foreach {name launch from to} $groups {
    set endpoints [get_pins -quiet -of_objects [cells_of $to] -filter "lib_pin_name == D"]
    if {![llength $endpoints]} {
        stop "no endpoint matches $to"
    }
    set selection {}
    if {[llength $from]} {
        set starts [get_pins -quiet -of_objects [cells_of $from] -filter "lib_pin_name == CLK"]
        if {![llength $starts]} {
            stop "no register matches $from"
        }
        set selection [list -from $starts]
    }
    set result {}
    foreach delay {min max} {
        set slack none
        foreach path [find_timing_paths -path_delay $delay {*}$selection -to $endpoints \
                          -group_path_count 1000 -endpoint_path_count 1] {
            set value [get_property $path slack]
            if {$slack eq "none" || $value < $slack} {
                set slack $value
            }
        }
        if {$slack eq "none"} {
            stop "no $delay path reaches the $name endpoints"
        }
        lappend result [format %.1f $slack]
    }
    incr total [llength $endpoints]
    puts $report [format "crossing  %-18s %-8s %4d  %8s  %9s" $name $launch [llength $endpoints] {*}$result]
}
puts $report "endpoints  $total"
close $report
puts "capture crossings in $::env(CROSSINGS_REPORT)"
