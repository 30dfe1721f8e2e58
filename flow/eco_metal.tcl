# ============================================================================
# eco_metal.tcl  Metal-only change on spare cells of base B
# ============================================================================

set results $::env(ECO_RESULTS)

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
source $::env(ECO_CHANGE)

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

# Registers are found by their RTL name, ahead of the suffix that synthesis
# gives the flop ($_DFF_P_ and the like).
set plain_names    [dict create]
set register_names [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set plain_names $name $inst
    set dollar [string first \$ $name]
    if {$dollar > 0 && [[$inst getMaster] isSequential]} {
        dict lappend register_names [string range $name 0 [expr {$dollar - 1}]] $inst
    }
}

proc find_cell {name} {
    global plain_names register_names
    if {[dict exists $plain_names $name]} {
        return [dict get $plain_names $name]
    }
    set found {}
    if {[dict exists $register_names $name]} {
        set found [dict get $register_names $name]
    }
    if {[llength $found] != 1} {
        error "eco_metal: [llength $found] cells match $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_metal: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set count [llength $points]
    list [expr {$x / $count}] [expr {$y / $count}]
}

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------

set anchor_nets   [dict create]
set anchor_places [dict create]
foreach {name spec} $eco_anchors {
    set kind [lindex $spec 0]
    set inst [find_cell [lindex $spec 1]]
    switch $kind {
        qn    { set pin QN }
        d     { set pin D }
        clock { set pin CLK }
        pin   { set pin [lindex $spec 2] }
        driven {
            set loads {}
            foreach iterm [[pin_net $inst QN] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} {
                error "eco_metal: [$inst getName]/QN drives [llength $loads] cells"
            }
            set inst [[lindex $loads 0] getInst]
            set pin  Y
        }
        default { error "eco_metal: anchor kind $kind" }
    }
    # An anchor is placed at its driver, where new loads join the net best
    set net [pin_net $inst $pin]
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq {}} {
        error "eco_metal: anchor $name has no driving cell"
    }
    dict set anchor_nets   $name $net
    dict set anchor_places $name [pin_place $driver]
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while every input but a flop's clock is on its group's
# tie-low net and its output is open.
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm isInputSignal]} {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${group}_low"} {
                set free 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        dict lappend free_spares $kind $inst
    }
}

proc take_spare {kind point} {
    global free_spares
    if {![dict exists $free_spares $kind] || [llength [dict get $free_spares $kind]] == 0} {
        error "eco_metal: no free spare of kind $kind"
    }
    set best {}
    set best_distance {}
    foreach inst [dict get $free_spares $kind] {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) +
                            abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set remaining [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
    dict set free_spares $kind $remaining
    return $best
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------

# The register goes nearest the pins it feeds again, and each gate nearest
# the places of its sources.
set register_name [dict get $eco_register name]
set points {}
foreach rewire $eco_rewires {
    lappend points [pin_place [[find_cell [lindex $rewire 0]] findITerm [lindex $rewire 1]]]
}
set register_cell [take_spare sdfh [centre $points]]
set places [dict create ${register_name}_n [pin_place [$register_cell findITerm QN]]]

set gate_cells [dict create]
foreach {name kind pins} $eco_gates {
    set points {}
    foreach {pin source} $pins {
        if {[dict exists $anchor_places $source]} {
            lappend points [dict get $anchor_places $source]
        } elseif {[dict exists $places $source]} {
            lappend points [dict get $places $source]
        } else {
            error "eco_metal: gate $name reads $source ahead of its driver"
        }
    }
    set cell [take_spare $kind [centre $points]]
    dict set gate_cells $name $cell
    dict set places $name [pin_place [$cell findITerm Y]]
}

# ----------------------------------------------------------------------------
# Register clock
# ----------------------------------------------------------------------------

# Spare flops wait on gated leaves (plan, section 6.6). The register moves
# to the nearest leaf of the ungated tree that clocks the named register.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Returns the tree nets above a net up to its root, or {} behind a gate
proc ungated_path {net} {
    set path [list $net]
    for {set level 0} {$level < 32} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return {}
        }
        if {![string match clk* [$inst getName]]} break
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} break
        set net $input
        lappend path $net
    }
    return $path
}

set clock_register [find_cell [dict get $eco_register clock]]
set clock_path [ungated_path [pin_net $clock_register CLK]]
if {$clock_path eq {}} {
    error "eco_metal: [$clock_register getName] is behind a clock gate"
}
set clock_root [lindex $clock_path end]

set register_place [pin_place [$register_cell findITerm CLK]]
set clock_net {}
set clock_distance {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clk* [[$driver getInst] getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks == 0} continue
    set path [ungated_path $net]
    if {$path eq {} || [lindex $path end] ne $clock_root} continue
    lassign [pin_place $driver] x y
    set distance [expr {abs($x - [lindex $register_place 0]) + abs($y - [lindex $register_place 1])}]
    if {$clock_net eq {} || $distance < $clock_distance} {
        set clock_net $net
        set clock_distance $distance
    }
}
if {$clock_net eq {}} {
    error "eco_metal: no ungated leaf of [$clock_root getName]"
}
dict set anchor_nets register_clock $clock_net

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set touched [dict create]
foreach net [dict values $anchor_nets] {
    dict set touched [$net getName] $net
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

proc use_net {name} {
    global anchor_nets new_nets block
    if {[dict exists $anchor_nets $name]} {
        return [dict get $anchor_nets $name]
    }
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block eco_$name]
    }
    return [dict get $new_nets $name]
}

proc connect_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# The spares and their tie nets are marked do-not-touch since base B, which
# would refuse every connection.
foreach cell [list $register_cell {*}[dict values $gate_cells]] {
    $cell setDoNotTouch 0
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

set new_nets [dict create]
foreach {name kind pins} $eco_gates {
    set cell [dict get $gate_cells $name]
    foreach {pin source} $pins {
        connect_pin [$cell findITerm $pin] [use_net $source]
    }
    connect_pin [$cell findITerm Y] [use_net $name]
}

connect_pin [$register_cell findITerm D]   [use_net [dict get $eco_register D]]
connect_pin [$register_cell findITerm CLK] [use_net register_clock]
connect_pin [$register_cell findITerm QN]  [use_net ${register_name}_n]

foreach rewire $eco_rewires {
    lassign $rewire register pin source
    connect_pin [[find_cell $register] findITerm $pin] [use_net $source]
}

foreach cell [list $register_cell {*}[dict values $gate_cells]] {
    $cell setDoNotTouch 1
}
foreach net [dict values $touched] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Spares used
# ----------------------------------------------------------------------------

set listing [open $results/spares_used.txt w]
puts $listing [format "%-16s %-18s %-22s %9s %9s" function spare master x_um y_um]
set dbu [$block getDefUnits]
foreach {name cell} [list $register_name $register_cell {*}$gate_cells] {
    lassign [$cell getLocation] x y
    puts $listing [format "%-16s %-18s %-22s %9.3f %9.3f" $name [$cell getName] \
        [[$cell getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing
utl::info FLW 40 "metal ECO uses [expr {[dict size $gate_cells] + 1}] spares and routes [dict size $touched] nets again"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every touched net loses its wires and is routed again. No cell is placed,
# moved or resized, and the fill stays.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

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
utl::info FLW 41 "metal ECO routing left $violations violations"

global_connect
write_db $results/6_1_fill.odb
if {$violations > 0} {
    utl::error FLW 42 "metal ECO routing left $violations violations"
}
