# ============================================================================
# place_report.tcl  Timing, region density and routing demand after placement
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  [file dirname $::env(PLACE_REPORT)]

# Slow corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz
                   OA_*_SS_nldm_211120.lib.gz SIMPLE_*_SS_nldm_211120.lib.gz
                   SEQ_*_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list * $vt] $group]
    }
}
foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(PLACE_ODB)
read_sdc $::env(PLACE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report [open $::env(PLACE_REPORT) w]

proc line {text} {
    puts $::report $text
    puts $text
}

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

line "Setup at SS by capture clock (ps)"
line [format "  %-10s %9s %11s %9s" clock WNS TNS failing]
foreach clock {clk_core clk_d2d} {
    set paths [find_timing_paths -path_group $clock -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
    set worst 1e9
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    line [format "  %-10s %9.1f %11.1f %9d" $clock $worst $total $failing]
}
line ""

# ----------------------------------------------------------------------------
# Worst path by unit pair
# ----------------------------------------------------------------------------

# The unit of a pin is the first level of its flattened name, the SRAM
# macros being named by their way.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return "port:[lindex [split $name _] 0]"
    }
    set cell [string range $name 0 [string last / $name]-1]
    set dot  [string first . $cell]
    return [expr {$dot < 0 ? "top" : [string range $cell 0 $dot-1]}]
}

line "Worst setup path by start and end unit (ps)"
line [format "  %-22s %-22s %8s %8s  %s" start end slack arrival "endpoint"]
set worst_pair {}
set paths [find_timing_paths -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set key   "[unit_of $start] [unit_of $end]"
    if {![dict exists $worst_pair $key]} {
        dict set worst_pair $key [list [get_property $path slack] \
                                      [get_property $path arrival] [get_full_name $end]]
    }
}
foreach {key value} [lrange $worst_pair 0 79] {
    lassign $key start end
    lassign $value slack arrival endpoint
    line [format "  %-22s %-22s %8.1f %8.1f  %s" $start $end $slack $arrival $endpoint]
}
line ""

# Budget paths
# The cycles of the budget table, found by the units and pins they join.
proc worst_path {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        return [list "" "" ""]
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_property $path arrival] [get_full_name [get_property $path endpoint]]
}
set sram_inputs  [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"]
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == output"]
set budgets [list \
    "IN: register to SRAM input"   [list -to $sram_inputs] \
    "RD: SRAM to register"         [list -from $sram_outputs] \
    "IN: in-flight CAM"            [list -to [get_pins u_inflight.*/D]] \
    "TGT: lookup to tracker"       [list -from [get_cells u_lookup.*] -to [get_pins u_tracker.*/D]] \
    "ISS: tracker to egress"       [list -from [get_cells u_tracker.*] -to [get_pins u_egress.*/D]] \
    "mesh input port"              [list -from [get_ports {mesh_req_* mesh_ack_* mesh_inv_credit mesh_rsp_credit}]] \
    "mesh output port"             [list -to [get_ports {mesh_req_credit mesh_ack_credit mesh_inv_* mesh_rsp_*}]] \
    "die-to-die input port"        [list -from [get_ports {d2d_rx_* d2d_tx_credit*}]] \
    "die-to-die output port"       [list -to [get_ports {d2d_tx_* d2d_rx_credit*}]]]
line "Budget paths at SS (ps)"
line [format "  %-30s %8s %8s  %s" path slack arrival endpoint]
foreach {name selection} $budgets {
    lassign [worst_path {*}$selection] slack arrival endpoint
    if {$slack eq ""} {
        line [format "  %-30s %8s %8s  %s" $name - - "no path"]
    } else {
        line [format "  %-30s %8.1f %8.1f  %s" $name $slack $arrival $endpoint]
    }
}
line ""

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/place_paths.rpt

# ----------------------------------------------------------------------------
# Regions of the floorplan
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set macros  [lsort -real -index 0 $macros]
set row_lx  [lindex $macros 0 0]
set row_ux  [lindex $macros end 2]
set row_ly  [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 1}]]

# The central gap is the widest space between neighbouring macros.
set gap_lx 0
set gap_ux 0
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    if {[lindex $right 0] - [lindex $left 2] > $gap_ux - $gap_lx} {
        set gap_lx [lindex $left 2]
        set gap_ux [lindex $right 0]
    }
}

set regions [list \
    "west end"      [list [list $core_lx $core_ly $row_lx $core_uy]] \
    "band west"     [list [list $row_lx $core_ly $gap_lx $row_ly]] \
    "gap"           [list [list $gap_lx $core_ly $gap_ux $core_uy]] \
    "band east"     [list [list $gap_ux $core_ly $row_ux $row_ly]] \
    "east end"      [list [list $row_ux $core_ly $core_ux $core_uy]]]
set channels {}
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    set width [expr {[lindex $right 0] - [lindex $left 2]}]
    if {$width > 4 && $width < 20} {
        lappend channels [list [lindex $left 2] $row_ly [lindex $right 0] $core_uy]
    }
}
lappend regions "pin channels" $channels

proc overlap {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    set width  [expr {min($aux, $bux) - max($alx, $blx)}]
    set height [expr {min($auy, $buy) - max($aly, $bly)}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

set cell_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    lappend cell_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Cells by unit
# Only registers and macros keep the name of their unit after flat synthesis,
# so every other cell takes the unit of the cells that read its output,
# working back from the registers.
set unit_of_inst {}
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set name [$inst getName]
    set dot  [string first . $name]
    if {$dot > 0} {
        dict set unit_of_inst $inst [string range $name 0 $dot-1]
    } else {
        lappend pending $inst
    }
}
for {set pass 0} {$pass < 40 && [llength $pending]} {incr pass} {
    set still {}
    foreach inst $pending {
        set found ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                set reader [$sink getInst]
                if {[dict exists $unit_of_inst $reader]} {
                    set found [dict get $unit_of_inst $reader]
                    break
                }
            }
            if {$found eq "" && [llength [[$iterm getNet] getBTerms]]} {
                set found top
            }
        }
        if {$found eq ""} {
            lappend still $inst
        } else {
            dict set unit_of_inst $inst $found
        }
    }
    if {[llength $still] == [llength $pending]} break
    set pending $still
}
foreach inst $pending {
    dict set unit_of_inst $inst top
}

array set unit_count {}
array set unit_area {}
dict for {inst unit} $unit_of_inst {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set unit_count($unit) [expr {[info exists unit_count($unit)] ? $unit_count($unit) + 1 : 1}]
    set unit_area($unit)  [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area : $area}]
}
line "Standard cells by unit (taps left out, logic counted with the unit it feeds)"
line [format "  %-18s %8s %10s" unit cells "area um2"]
set total_count 0
set total_area 0.0
foreach unit [lsort [array names unit_count]] {
    line [format "  %-18s %8d %10.1f" $unit $unit_count($unit) $unit_area($unit)]
    incr total_count $unit_count($unit)
    set total_area [expr {$total_area + $unit_area($unit)}]
}
line [format "  %-18s %8d %10.1f" total $total_count $total_area]
line ""

# Cell boxes for the picture
set boxes [open $out_dir/place_cells.csv w]
puts $boxes "kind,unit,lx,ly,ux,uy"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set name   [$inst getName]
    set kind   [expr {[$master isBlock] ? "macro" : [$master getType] eq "CORE_WELLTAP" ? "tap" : "cell"}]
    set unit   [expr {[dict exists $unit_of_inst $inst] ? [dict get $unit_of_inst $inst] : "top"}]
    puts $boxes [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $unit \
                     [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                     [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    puts $boxes [format "pin,%s,%.3f,%.3f,%.3f,%.3f" [$bterm getName] \
                     [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                     [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $boxes [format "blockage,,%.3f,%.3f,%.3f,%.3f" \
                     [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                     [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $boxes

line "Cell density by region (taps left out)"
line [format "  %-14s %10s %10s %8s" region "area um2" "cells um2" density]
foreach {name boxes} $regions {
    set area 0.0
    set used 0.0
    foreach region $boxes {
        set area [expr {$area + [overlap $region $region]}]
        foreach macro $macros {
            set area [expr {$area - [overlap $region $macro]}]
        }
        foreach cell $cell_boxes {
            set used [expr {$used + [overlap $region $cell]}]
        }
    }
    line [format "  %-14s %10.0f %10.0f %7.1f%%" $name $area $used \
              [expr {$area > 0 ? 100.0 * $used / $area : 0}]]
}
line ""

# ----------------------------------------------------------------------------
# Routing demand
# ----------------------------------------------------------------------------

# Each net spreads the wire of its half-perimeter evenly over its bounding
# box. The map is written on a grid of bins for the picture.
set bin    $::env(PLACE_BIN)
set cols   [expr {int(ceil(($core_ux - $core_lx) / $bin))}]
set rows   [expr {int(ceil(($core_uy - $core_ly) / $bin))}]
array set demand {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs [expr {double($x) / $dbu}]
            lappend ys [expr {double($y) / $dbu}]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        lappend ys [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
    if {[llength $xs] < 2} continue
    set lx [tcl::mathfunc::min {*}$xs]
    set ux [tcl::mathfunc::max {*}$xs]
    set ly [tcl::mathfunc::min {*}$ys]
    set uy [tcl::mathfunc::max {*}$ys]
    set first_col [expr {max(0, int(($lx - $core_lx) / $bin))}]
    set last_col  [expr {min($cols - 1, int(($ux - $core_lx) / $bin))}]
    set first_row [expr {max(0, int(($ly - $core_ly) / $bin))}]
    set last_row  [expr {min($rows - 1, int(($uy - $core_ly) / $bin))}]
    set share [expr {(($ux - $lx) + ($uy - $ly)) / \
                         (($last_col - $first_col + 1) * ($last_row - $first_row + 1))}]
    for {set col $first_col} {$col <= $last_col} {incr col} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set key $col,$row
            set demand($key) [expr {[info exists demand($key)] ? $demand($key) + $share : $share}]
        }
    }
}

set map [open $out_dir/place_demand.csv w]
puts $map "# bin $bin origin $core_lx $core_ly"
for {set row 0} {$row < $rows} {incr row} {
    set values {}
    for {set col 0} {$col < $cols} {incr col} {
        lappend values [format %.2f [expr {[info exists demand($col,$row)] ? \
                                               $demand($col,$row) / ($bin * $bin) : 0}]]
    }
    puts $map [join $values ,]
}
close $map

set_routing_layers -signal $::env(PLACE_LAYERS)
line "Global routing trial"
line "  routes clean: [check_routability -report_file $out_dir/place_congestion.rpt]"
close $report
