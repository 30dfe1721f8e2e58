# ============================================================================
# floorplan.tcl  Utilization of the netlist in the fixed outline
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Scan-inserted area
# Every DFFHQN is swapped for the SDFH of the same drive after the floorplan,
# so the area is counted at the scan flop.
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

# Fixed outline
# DIE_AREA and CORE_AREA are frozen with the RTL. A netlist that no longer
# fits the band of the floorplan check shows here first.
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "tif floorplan: cells %.1f um2 (%d flops at scan size), macros %.1f um2" \
          $cell_area $swapped $macro_area]
puts [format "tif floorplan: core %.3f x %.3f um, utilization %.1f%%" \
          $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
