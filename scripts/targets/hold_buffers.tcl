# ============================================================================
# hold_buffers.tcl  Hold-buffer count, area and share
# ============================================================================

source [file join [file dirname [info script]] design.tcl]

# The specification's limit, in percent of the standard-cell area, and the
# goal of release 1.2, which is reported beside it
set share_limit 8.0
set share_goal  3.5

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Hold buffers are found by name. The resizer's hold repair names each
# buffer it inserts hold<N>, and later sizing and legalization keep the name.
# The tree's own buffers (clkbuf*, clkload*) and the setup repair's
# (rebuffer*) are left out.
set cell_count 0
set cell_area  0.0
set hold_count 0
set hold_area  0.0
set hold_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} continue
    set area [cell_area $master]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [$master getName]
    }
}
if {$cell_count == 0} {
    stop "no standard cells in $::env(TARGETS_DEF)"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set share [expr {100.0 * $hold_area / $cell_area}]
figure standard_cells            $cell_count
figure standard_cell_area_um2    [format %.1f $cell_area]
figure hold_buffer_count         $hold_count
figure hold_buffer_area_um2      [format %.2f $hold_area]
figure hold_buffer_share_pct     [format %.2f $share]
foreach {name count} [lsort -stride 2 -index 0 $hold_masters] {
    puts [format "  %-28s %6d" $name $count]
}

puts [format "hold buffers take %.2f%% of the standard-cell area: limit under %.1f%%, goal at most %.1f%%" \
          $share $share_limit $share_goal]
set failed 0
if {$share >= $share_limit} {
    puts [format "hold buffers take %.2f%% of the standard-cell area, not under %.0f%%" $share $share_limit]
    set failed 1
}
if {$share > $share_goal} {
    puts [format "hold buffers take %.2f%% of the standard-cell area, over the goal of %.1f%%" $share $share_goal]
    set failed 1
}
if {$failed} {
    puts FAIL
    exit 1
}
puts PASS
