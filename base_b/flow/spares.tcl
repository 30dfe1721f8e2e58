# ============================================================================
# spares.tcl  Spare cell groups ahead of detailed placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set pitch   [expr {round($::env(TIF_SPARE_PITCH) * $dbu)}]
set halo_x  [expr {round($::env(TIF_SPARE_HALO_X) * $dbu)}]
set halo_y  [expr {round($::env(TIF_SPARE_HALO_Y) * $dbu)}]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Each entry of TIF_SPARE_CELLS is master:kind:count.
set group_cells {}
foreach entry $::env(TIF_SPARE_CELLS) {
    lassign [split $entry :] master_name kind count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend group_cells [list $master ${kind}_$index]
    }
}
set tie_high [$db findMaster $::env(TIF_SPARE_TIE_HIGH)]
set clock_net {}
foreach inst [$block getInsts] {
    if {[string match "$::env(TIF_SPARE_CLOCK_REGISTER)\$*" [$inst getName]]} {
        set clock_net [[$inst findITerm CLK] getNet]
    }
}
if {$clock_net eq {} || $clock_net eq "NULL"} {
    error "spares: no clock net at $::env(TIF_SPARE_CLOCK_REGISTER)"
}
set tie_low  [$db findMaster $::env(TIF_SPARE_TIE_LOW)]
lappend group_cells [list $tie_high tiehi] [list $tie_low tielo]

set group_width 0
foreach cell $group_cells {
    incr group_width [[lindex $cell 0] getWidth]
}

# ----------------------------------------------------------------------------
# Free regions around the macro row
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_xlo [$core xMin]
set core_ylo [$core yMin]
set core_xhi [$core xMax]
set core_yhi [$core yMax]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $macro_boxes] == 0} {
    error "spares: no macros found"
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]

set row_xlo  [expr {[lindex $macro_boxes 0 0] - $halo_x}]
set row_xhi  [expr {[lindex $macro_boxes end 2] + $halo_x}]
set band_top $core_yhi
foreach box $macro_boxes {
    set band_top [expr {min($band_top, [lindex $box 1] - $halo_y)}]
}

# Ends and band
set regions [list \
    [list $core_xlo $core_ylo $row_xlo  $core_yhi] \
    [list $row_xhi  $core_ylo $core_xhi $core_yhi] \
    [list $row_xlo  $core_ylo $row_xhi  $band_top]]

# Pin channels and the central gap, above the band
for {set index 1} {$index < [llength $macro_boxes]} {incr index} {
    set left  [expr {[lindex $macro_boxes [expr {$index - 1}] 2] + $halo_x}]
    set right [expr {[lindex $macro_boxes $index 0] - $halo_x}]
    if {$right - $left >= $group_width / 2} {
        lappend regions [list $left $band_top $right $core_yhi]
    }
}

# ----------------------------------------------------------------------------
# Group centres
# ----------------------------------------------------------------------------

# Each region is cut into equal cells no larger than the pitch, with a
# group at the centre of each.
set centres {}
foreach region $regions {
    lassign $region xlo ylo xhi yhi
    set columns [expr {int(ceil(double($xhi - $xlo) / $pitch))}]
    set levels  [expr {int(ceil(double($yhi - $ylo) / $pitch))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set level 0} {$level < $levels} {incr level} {
            set x [expr {$xlo + round(($column + 0.5) * ($xhi - $xlo) / double($columns))}]
            set y [expr {$ylo + round(($level + 0.5) * ($yhi - $ylo) / double($levels))}]
            lappend centres [list $x $y]
        }
    }
}

# ----------------------------------------------------------------------------
# Rows and fixed cells
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
        [[$row getSite] getWidth]]
}

set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc find_row {rows x_start x_end y} {
    foreach row $rows {
        lassign $row xlo ylo xhi yhi
        if {$ylo == $y && $xlo <= $x_start && $x_end <= $xhi} {
            return $row
        }
    }
    return {}
}

proc blocked {boxes xlo ylo xhi yhi} {
    foreach box $boxes {
        lassign $box bxlo bylo bxhi byhi
        if {$bxlo < $xhi && $xlo < $bxhi && $bylo < $yhi && $ylo < $byhi} {
            return $bxhi
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A group takes two neighboring rows, half its width in each. Its start is
# moved east past any tap or endcap in the way.
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
set site_width [lindex $rows 0 5]
set half_width [expr {($group_width / 2 / $site_width + 4) * $site_width}]

set row_ys {}
foreach row $rows {
    lappend row_ys [lindex $row 1]
}
set row_ys [lsort -integer -unique $row_ys]

set group_count 0
set spare_area  0.0
foreach centre [lsort -index 0 -integer $centres] {
    lassign $centre centre_x centre_y

    set lower_y [lindex $row_ys 0]
    foreach y $row_ys {
        if {$y + $row_height <= $centre_y} {
            set lower_y $y
        }
    }
    set upper_y [expr {$lower_y + $row_height}]

    set placed 0
    set x [expr {$centre_x - $half_width / 2}]
    for {set attempt 0} {$attempt < 40 && !$placed} {incr attempt} {
        set lower_row [find_row $rows $x [expr {$x + $half_width}] $lower_y]
        set upper_row [find_row $rows $x [expr {$x + $half_width}] $upper_y]
        if {$lower_row eq {} || $upper_row eq {}} {
            set x [expr {$x + $site_width}]
            continue
        }
        set origin [lindex $lower_row 0]
        set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
        set stop [blocked $fixed_boxes $x $lower_y [expr {$x + $half_width}] [expr {$upper_y + $row_height}]]
        if {$stop > 0} {
            set x [expr {$origin + (($stop - $origin + $site_width - 1) / $site_width) * $site_width}]
            continue
        }
        set placed 1
    }
    if {!$placed} {
        error "spares: no room for a group near ([expr {$centre_x / double($dbu)}], [expr {$centre_y / double($dbu)}])"
    }

    set name [format "spare_%02d" $group_count]
    set low_net [odb::dbNet_create $block ${name}_low]
    $low_net setSigType SIGNAL

    set cell_x $x
    set cell_y $lower_y
    set cell_orient [lindex $lower_row 4]
    set instances {}
    foreach cell $group_cells {
        lassign $cell master kind
        set width [$master getWidth]
        if {$cell_y == $lower_y && $cell_x + $width > $x + $half_width} {
            set cell_x $x
            set cell_y $upper_y
            set cell_orient [lindex $upper_row 4]
        }
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient $cell_orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        set spare_area [expr {$spare_area + $width * [$master getHeight] / double($dbu * $dbu)}]
        set cell_x [expr {$cell_x + $width}]
        lappend instances $inst
    }
    if {$cell_x > $x + $half_width} {
        error "spares: group $name does not fit in two rows"
    }

    # Every input on the group's tie-low cell, the flop's clock aside
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                $iterm connect $low_net
            }
        }
    }
    [[$block findInst ${name}_tielo] findITerm L] connect $low_net

    # Repair leaves them alone. The flop stays free for the tree to join
    # it, and no repair resizes it, since scan flops are not used there.
    foreach inst $instances {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    $low_net setDoNotTouch 1

    lappend fixed_boxes [list $x $lower_y [expr {$x + $half_width}] [expr {$upper_y + $row_height}]]
    incr group_count
}

global_connect

puts [format "spares: %d groups of %d cells, %.1f um2" $group_count [llength $group_cells] $spare_area]
