# ============================================================================
# check_place.tcl  Constraint, macro and supply gate after placement
# ============================================================================

set failures 0

proc result {passed text {details {}}} {
    puts [format "%-6s%s" [expr {$passed ? "ok" : "FAIL"}] $text]
    foreach line [lrange $details 0 9] {
        puts "        $line"
    }
    if {[llength $details] > 10} {
        puts "        ... [expr {[llength $details] - 10}] more"
    }
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

foreach library $::env(PLACE_CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(PLACE_CHECK_DB)

if {[info exists ::env(PLACE_CHECK_EDIT)] && $::env(PLACE_CHECK_EDIT) ne ""} {
    source $::env(PLACE_CHECK_EDIT)
}

set block [ord::get_db_block]
set sdc   $::env(PLACE_CHECK_SDC)
puts "design [$block getName], constraints $sdc"

# Every warning while the constraints are read counts, because a command
# whose object list is empty is only a warning and is otherwise dropped.
set sdc_error [catch {tee -quiet -variable sdc_log [list read_sdc $sdc]} message]
set sdc_lines [lsearch -all -inline -regexp [split $sdc_log \n] {WARNING|ERROR|Error}]
if {$sdc_error} {
    lappend sdc_lines $message
}
result [expr {[llength $sdc_lines] == 0}] "constraints read with no unmatched object or warning" $sdc_lines

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------

tee -quiet -variable setup_log {check_setup -verbose}
set problems {}
set problem {}
set names {}
foreach line [split $setup_log \n] {
    if {[regexp {^Warning: (.*)\.$} $line -> text]} {
        if {$problem ne ""} {
            lappend problems [list $problem $names]
        }
        set problem $text
        set names {}
    } elseif {$problem ne "" && [string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
if {$problem ne ""} {
    lappend problems [list $problem $names]
}
if {[llength $problems] == 0 && [string trim $setup_log] ne ""} {
    lappend problems [list "timing setup reported problems" [split [string trim $setup_log] \n]]
}
if {[llength $problems] == 0} {
    result 1 "no unconstrained endpoint, unclocked register, port without delay or loop"
} else {
    foreach item $problems {
        lassign $item text names
        result 0 $text $names
    }
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

set placement_error [catch {tee -quiet -variable placement_log {check_placement -verbose}} message]
set placement_lines [lsearch -all -inline -regexp [split $placement_log \n] {\S}]
if {$placement_error} {
    lappend placement_lines $message
}
result [expr {!$placement_error}] "standard cells legally placed" $placement_lines

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]

# Track positions of each routing layer across its preferred direction
proc tracks_of {layer} {
    if {![info exists ::tracks($layer)]} {
        set ::tracks($layer) {}
        set track_grid [[ord::get_db_block] findTrackGrid [$::tech findLayer $layer]]
        if {$track_grid ne "NULL"} {
            if {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
                set ::tracks($layer) [lsort -integer -unique [$track_grid getGridY]]
            } else {
                set ::tracks($layer) [lsort -integer -unique [$track_grid getGridX]]
            }
        }
    }
    return $::tracks($layer)
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set unplaced {}
set outside {}
set off_grid {}
set off_track {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        lappend unplaced $name
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside "$name at ([microns [$box xMin]] [microns [$box yMin]]) to\
                         ([microns [$box xMax]] [microns [$box yMax]])"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend off_grid "$name at ([microns $x] [microns $y])"
    }

    # Signal pins must sit on a track of their layer, or the router cannot
    # reach them without jogs inside the macro's blockage.
    set missed 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set pin_box [odb::Rect]
                $pin_box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                [$inst getTransform] apply $pin_box
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                } else {
                    set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                }
                if {[lsearch -sorted -integer [tracks_of [$layer getName]] $center] < 0} {
                    incr missed
                }
            }
        }
    }
    if {$missed} {
        lappend off_track "$name: $missed pin shapes off their tracks"
    }
}

set overlaps {}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[$first getName] and [$second getName]"
        }
    }
}

result [expr {[llength $macros] > 0}] "[llength $macros] macros found"
result [expr {[llength $unplaced] == 0}] "every macro placed" $unplaced
result [expr {[llength $outside] == 0}] "every macro inside the core" $outside
result [expr {[llength $off_grid] == 0}] "every macro on the manufacturing grid" $off_grid
result [expr {[llength $off_track] == 0}] "every macro signal pin on a routing track" $off_track
result [expr {[llength $overlaps] == 0}] "no two macros overlap" $overlaps

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set supply_nets {}
set unconnected {}
set checked 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] open"
        } elseif {[$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName] ([$net getSigType])"
        } else {
            dict incr supply_nets [$net getName]
        }
    }
}
result [expr {$checked > 0 && [llength $unconnected] == 0}] \
    "$checked supply pins on [join [lsort [dict keys $supply_nets]] { and }]" $unconnected

set unwired {}
foreach net [dict keys $supply_nets] {
    if {[llength [[$block findNet $net] getSWires]] == 0} {
        lappend unwired $net
    }
}
result [expr {[llength $unwired] == 0}] "every supply net has a power grid" $unwired

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "PLACE CHECK FAILED: $failures checks"
    exit 1
}
puts "PLACE CHECK PASSED"
