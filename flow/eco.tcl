# ============================================================================
# eco.tcl  Timing and electrical repair on the routed block
# ============================================================================

set corners {SS TT FF}
set library $::env(ECO_LIBERTY_DIR)
set results $::env(ECO_RESULTS)

# ----------------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------------

# The fakeram views are typical only and stand in every corner.
define_corners {*}$corners
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach corner $corners {
    foreach flavor {LVT RVT SLVT} {
        foreach {group release} $releases {
            read_liberty -corner $corner $library/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
        }
    }
    foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_256x32} {
        read_liberty -corner $corner $library/$macro.lib
    }
}

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]

# The port delays count from the mean clock arrival, so the sign-off
# parasitics are read ahead of the constraints, and again after them for the
# port loads.
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}

puts "ECO before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Layout before the edits
# ----------------------------------------------------------------------------

# Each net is known by its pins, each cell by its master and place, so that
# only what the repair touched is routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

remove_fillers

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The clock tree keeps its balance, so its buffers are not resized.
set_dont_touch [get_cells -quiet clkbuf*]
set_dont_touch [get_cells -quiet clkload*]

source $::env(TIF_ROOT)/flow/port_buffers.tcl

# The parasitics are extracted, so hold keeps only the 5 ps that timing
# at the top loses against the block alone, and only the ends that miss it
# are repaired.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5 -hold_missed_only

unset_dont_touch [get_cells -quiet clkbuf*]
unset_dont_touch [get_cells -quiet clkload*]

# ----------------------------------------------------------------------------
# Placement of new and changed cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked while the new and resized ones are legalized,
# and set free again after.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A net is routed again where its pins changed or one of its cells moved or
# was resized.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend changed_cells $inst
    }
}
set changed_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
    }
}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 20 "ECO changed [llength $changed_cells] cells and routes [dict size $changed_nets] nets again"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -save_guide_updates \
    -output_drc $results/eco_route_drc.rpt -verbose 1

set violations 0
if {[file exists $results/eco_route_drc.rpt]} {
    set report [open $results/eco_route_drc.rpt]
    foreach text [split [read $report] \n] {
        if {[string match "violation type:*" $text]} {
            incr violations
        }
    }
    close $report
}
utl::info FLW 21 "ECO routing left $violations violations"

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect

write_db  $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
if {$violations > 0} {
    utl::error FLW 22 "ECO routing left $violations violations"
}
