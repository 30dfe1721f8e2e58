# ============================================================================
# macros.tcl  SRAM row along the north core edge
# ============================================================================

# The flow sources this file inside a procedure.
global dbu core_uy

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set middle  [expr {($core_lx + $core_ux) / 2}]

# Find the macros
set rams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_way([0-3])[./]u_(tag|vec)_ram[./]u_macro$} $name -> way kind]} {
        dict set rams $kind$way $inst
    } elseif {[regexp {u_summary[./]u_ram[./]u_macro$} $name]} {
        dict set rams summary $inst
    } else {
        utl::error FLW 1 "unexpected macro $name"
    }
}
if {[dict size $rams] != 9} {
    utl::error FLW 2 "found [dict size $rams] of the nine SRAM macros"
}

proc width_of {inst} {
    expr {double([[$inst getMaster] getWidth]) / $::dbu}
}
proc height_of {inst} {
    expr {double([[$inst getMaster] getHeight]) / $::dbu}
}

# Places one macro with its top on the north core edge. The placer moves a
# macro onto the M4 tracks, so one that lands above the edge is placed again
# a track lower.
proc place_ram {inst x orientation} {
    set y [expr {$::core_uy - [height_of $inst]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if {[[$inst getBBox] yMax] > round($::core_uy * $::dbu)} {
        set y [expr {$y - $::env(TIF_MACRO_TRACK)}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
    $inst setPlacementStatus FIRM
}

# Way pairs
# The pins of every SRAM sit on its west edge, so the west macro of a pair is
# mirrored (MY) and both face the shared pin channel. Ways 0 and 1 stand west
# of the central gap, ways 2 and 3 east of it, outer macros back to back.
set gap     $::env(TIF_MACRO_GAP)
set channel $::env(TIF_PIN_CHANNEL)
set spacing $::env(TIF_MACRO_SPACING)

set x [expr {$middle + $gap / 2}]
foreach way {2 3} {
    set west [dict get $rams vec$way]
    set east [dict get $rams tag$way]
    place_ram $west $x MY
    set x [expr {$x + [width_of $west] + $channel}]
    place_ram $east $x R0
    set x [expr {$x + [width_of $east] + $spacing}]
}

set x [expr {$middle - $gap / 2}]
foreach way {1 0} {
    set west [dict get $rams tag$way]
    set east [dict get $rams vec$way]
    set x [expr {$x - [width_of $east]}]
    place_ram $east $x R0
    set x [expr {$x - $channel - [width_of $west]}]
    place_ram $west $x MY
    set x [expr {$x - $spacing}]
}

# Summary
# It stands at the west end of the row, pins facing the west end of the strip.
set summary [dict get $rams summary]
place_ram $summary [expr {$x - [width_of $summary]}] R0

# Keep-outs
# The narrow spaces between the backs of neighbouring macros would hold rows
# too short for taps, so they are blocked for placement.
set placed [lsort -real -index 0 [lmap inst [dict values $rams] {
    set box [$inst getBBox]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}]
}]]
foreach left [lrange $placed 0 end-1] right [lrange $placed 1 end] {
    lassign $left  left_lx left_ux left_ly
    lassign $right right_lx right_ux right_ly
    set space [expr {$right_lx - $left_ux}]
    if {$space > 0 && $space < $channel} {
        odb::dbBlockage_create $block \
            [expr {round($left_ux * $dbu)}] [expr {round($left_ly * $dbu)}] \
            [expr {round($right_lx * $dbu)}] [expr {round($core_uy * $dbu)}]
    }
}
