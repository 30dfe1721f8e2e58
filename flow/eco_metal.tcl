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

# The one cell that a register's QN feeds apart from the next flop's scan
# input
proc functional_load {inst} {
    set loads {}
    foreach iterm [[pin_net $inst QN] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "eco_metal: [$inst getName]/QN drives [llength $loads] cells apart from the chain"
    }
    return [[lindex $loads 0] getInst]
}

# A rewired cell is named, or given as {load REGISTER}
proc rewire_cell {spec} {
    if {[llength $spec] == 2 && [lindex $spec 0] eq "load"} {
        return [functional_load [find_cell [lindex $spec 1]]]
    }
    return [find_cell $spec]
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
            set inst [functional_load $inst]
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

# Each new cell drives the net of its name, or NAME_n for a register. Its
# spot is the centre of the places of the nets it reads and of the pins it
# drives, found by a few rounds of averaging from the anchors and the
# rewired pins, which stay where base B has them.
set cell_kinds   [dict create]
set cell_sources [dict create]
set net_drivers  [dict create]
foreach {name spec} $eco_registers {
    dict set cell_kinds   $name sdfh
    dict set cell_sources $name [list [dict get $spec D]]
    dict set net_drivers  ${name}_n $name
}
foreach {name kind pins} $eco_gates {
    set sources {}
    foreach {pin source} $pins {
        lappend sources $source
    }
    dict set cell_kinds   $name $kind
    dict set cell_sources $name $sources
    dict set net_drivers  $name $name
}

set cell_sinks  [dict create]
set fixed_sinks [dict create]
dict for {name sources} $cell_sources {
    foreach source $sources {
        if {[dict exists $net_drivers $source]} {
            dict lappend cell_sinks [dict get $net_drivers $source] $name
        } elseif {![dict exists $anchor_places $source]} {
            error "eco_metal: $name reads $source, which is neither an anchor nor a new net"
        }
    }
}
foreach rewire $eco_rewires {
    lassign $rewire cell pin source
    if {![dict exists $net_drivers $source]} {
        error "eco_metal: rewire to $source, which is not a new net"
    }
    dict lappend fixed_sinks [dict get $net_drivers $source] \
        [pin_place [[rewire_cell $cell] findITerm $pin]]
}

set all_anchors [centre [dict values $anchor_places]]
set spots [dict create]
dict for {name sources} $cell_sources {
    dict set spots $name $all_anchors
}

proc cell_points {name places} {
    global cell_sources cell_sinks fixed_sinks anchor_places net_drivers
    set points {}
    foreach source [dict get $cell_sources $name] {
        if {[dict exists $anchor_places $source]} {
            lappend points [dict get $anchor_places $source]
        } else {
            lappend points [dict get $places [dict get $net_drivers $source]]
        }
    }
    if {[dict exists $cell_sinks $name]} {
        foreach sink [dict get $cell_sinks $name] {
            lappend points [dict get $places $sink]
        }
    }
    if {[dict exists $fixed_sinks $name]} {
        lappend points {*}[dict get $fixed_sinks $name]
    }
    return $points
}

for {set round 0} {$round < 20} {incr round} {
    set next [dict create]
    dict for {name sources} $cell_sources {
        dict set next $name [centre [cell_points $name $spots]]
    }
    set spots $next
}

# Spares are taken in the order of the list, then taken again once with the
# places of the spares chosen, so that each moves toward its real neighbours.
proc choose_spares {targets} {
    global cell_kinds
    set chosen [dict create]
    dict for {name spot} $targets {
        dict set chosen $name [take_spare [dict get $cell_kinds $name] $spot]
    }
    return $chosen
}

proc release_spares {chosen} {
    global free_spares cell_kinds
    dict for {name inst} $chosen {
        dict lappend free_spares [dict get $cell_kinds $name] $inst
    }
}

proc chosen_places {chosen} {
    set places [dict create]
    dict for {name inst} $chosen {
        dict set places $name [pin_place [$inst findITerm [expr {[[$inst getMaster] isSequential] ? "QN" : "Y"}]]]
    }
    return $places
}

set chosen [choose_spares $spots]
for {set round 0} {$round < 2} {incr round} {
    set places [chosen_places $chosen]
    set targets [dict create]
    dict for {name sources} $cell_sources {
        dict set targets $name [centre [cell_points $name $places]]
    }
    release_spares $chosen
    set chosen [choose_spares $targets]
}

set register_cells [dict create]
set gate_cells     [dict create]
foreach {name spec} $eco_registers {
    dict set register_cells $name [dict get $chosen $name]
}
foreach {name kind pins} $eco_gates {
    dict set gate_cells $name [dict get $chosen $name]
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

# The ungated leaves of each clock register's tree, with their drivers. A
# tree net above the last level may drive a few flops besides buffers and
# clock gates, but it reaches them up to 100 ps early, so only nets that
# drive flops alone are taken.
proc ungated_leaves {clock_register} {
    global block
    set clock_path [ungated_path [pin_net $clock_register CLK]]
    if {$clock_path eq {}} {
        error "eco_metal: [$clock_register getName] is behind a clock gate"
    }
    set clock_root [lindex $clock_path end]
    set leaves {}
    foreach net [$block getNets] {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match clk* [[$driver getInst] getName]]} continue
        set sinks 0
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
                    && ![string match ICG* [$master getName]]} {
                incr sinks
            } else {
                incr others
            }
        }
        if {$sinks == 0 || $others > 0} continue
        set path [ungated_path $net]
        if {$path eq {} || [lindex $path end] ne $clock_root} continue
        lappend leaves $net [pin_place $driver]
    }
    if {$leaves eq {}} {
        error "eco_metal: no ungated leaf of [$clock_root getName]"
    }
    return $leaves
}

set register_clocks [dict create]
foreach {name spec} $eco_registers {
    set leaves [ungated_leaves [find_cell [dict get $spec clock]]]
    set register_place [pin_place [[dict get $register_cells $name] findITerm CLK]]
    set clock_net {}
    set clock_distance {}
    foreach {net place} $leaves {
        set distance [expr {abs([lindex $place 0] - [lindex $register_place 0]) +
                            abs([lindex $place 1] - [lindex $register_place 1])}]
        if {$clock_net eq {} || $distance < $clock_distance} {
            set clock_net $net
            set clock_distance $distance
        }
    }
    dict set register_clocks $name $clock_net
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set touched [dict create]
foreach net [concat [dict values $anchor_nets] [dict values $register_clocks]] {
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
foreach cell [concat [dict values $register_cells] [dict values $gate_cells]] {
    $cell setDoNotTouch 0
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

# The rewired cells are found before any pin moves. A load of a register
# must take the register's output on the named pin.
set rewired {}
foreach rewire $eco_rewires {
    lassign $rewire cell pin source
    set iterm [[rewire_cell $cell] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_metal: $cell has no pin $pin"
    }
    if {[llength $cell] == 2 && [lindex $cell 0] eq "load"
            && [$iterm getNet] ne [pin_net [find_cell [lindex $cell 1]] QN]} {
        error "eco_metal: pin $pin of the load of [lindex $cell 1] is not on its output"
    }
    lappend rewired $iterm $source
}

set new_nets [dict create]
foreach {name kind pins} $eco_gates {
    set cell [dict get $gate_cells $name]
    foreach {pin source} $pins {
        connect_pin [$cell findITerm $pin] [use_net $source]
    }
    connect_pin [$cell findITerm Y] [use_net $name]
}

foreach {name spec} $eco_registers {
    set cell [dict get $register_cells $name]
    connect_pin [$cell findITerm D]   [use_net [dict get $spec D]]
    connect_pin [$cell findITerm CLK] [dict get $register_clocks $name]
    connect_pin [$cell findITerm QN]  [use_net ${name}_n]
}

foreach {iterm source} $rewired {
    connect_pin $iterm [use_net $source]
}

foreach cell [concat [dict values $register_cells] [dict values $gate_cells]] {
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
foreach {name cell} [concat $register_cells $gate_cells] {
    lassign [$cell getLocation] x y
    puts $listing [format "%-16s %-18s %-22s %9.3f %9.3f" $name [$cell getName] \
        [[$cell getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing
# The registers' RTL names, for the netlist copy of the equivalence check
set naming [open $results/spare_names.txt w]
foreach {name spec} $eco_registers {
    puts $naming "[[dict get $register_cells $name] getName] [dict get $spec rtl]"
}
close $naming

utl::info FLW 40 "metal ECO uses [expr {[dict size $gate_cells] + [dict size $register_cells]}] spares and routes [dict size $touched] nets again"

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
file delete -force $results/eco_route_drc.rpt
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

# A database with violations is kept under another name, so that make does
# not take it for a finished stage.
if {$violations > 0} {
    write_db $results/6_1_fill_violations.odb
    utl::error FLW 42 "metal ECO routing left $violations violations"
}
write_db $results/6_1_fill.odb
