# ============================================================================
# floorplan.tcl  Core outline sized from the synthesized area
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Scan-inserted area
# Every DFFHQN is swapped for the SDFH of the same drive after the floorplan,
# so the outline is sized for the scan flop.
set cell_area  0.0
set macro_area 0.0
set swapped    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} scan_name]} {
        set scan_master [$db findMaster $scan_name]
        if {$scan_master ne "NULL"} {
            set master $scan_master
            incr swapped
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The core is a 5:1 strip at the starting utilization, on whole rows and
# sites, with the die a fixed margin outside it.
set utilization $::env(TIF_UTILIZATION)
set aspect      $::env(TIF_ASPECT)
set margin      $::env(TIF_CORE_MARGIN)
set row_height  0.270
set site_width  0.054

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]

set ::env(CORE_AREA) [list $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 \
                          [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "tif floorplan: cells %.1f um2 (%d flops at scan size), macros %.1f um2" \
          $cell_area $swapped $macro_area]
puts [format "tif floorplan: core %.3f x %.3f um, utilization %.1f%%" \
          $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
