# ============================================================================
# scan_chains.tcl  Scan chain length and clock domains, file and layout
# ============================================================================

source [file join [file dirname [info script]] design.tcl]

# The specification's limit
set flop_limit 400

require_env TARGETS_CHAINS
set block [ord::get_db_block]
set failures {}

# Instance names are compared without DEF escapes.
proc plain {name} {
    string map {\\ {}} $name
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# The stitch writes a header line "chain INDEX DOMAIN FLOPS" for each chain,
# followed by its flops from scan_in to scan_out, one a line.
if {[catch {open $::env(TARGETS_CHAINS)} handle]} {
    stop "cannot read $::env(TARGETS_CHAINS)"
}
set chain_domain {}
set chain_count  {}
set listed       {}
set current ""
foreach text [split [read $handle] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$} $text -> index domain count]} {
        set current $index
        dict set chain_domain $index $domain
        dict set chain_count $index $count
        dict set listed $index {}
    } elseif {[regexp {^\s+(\S+)\s*$} $text -> name] && $current ne ""} {
        dict lappend listed $current [plain $name]
    } elseif {[string trim $text] ne ""} {
        stop "unreadable line in $::env(TARGETS_CHAINS): $text"
    }
}
close $handle
if {![dict size $listed]} {
    stop "$::env(TARGETS_CHAINS) lists no chain"
}
dict for {index flops} $listed {
    if {[llength $flops] != [dict get $chain_count $index]} {
        lappend failures "chain $index: the header gives [dict get $chain_count $index] flops, the file lists [llength $flops]"
    }
}

# ----------------------------------------------------------------------------
# Clock domain of each flop in the layout
# ----------------------------------------------------------------------------

# Walks from a clock pin's net back to the clock ports, through the tree's
# buffers, the root multiplexers and the clock input of each clock gate.
# The multiplexers also reach scan_clk and scan_mode, which are dropped.
proc clock_ports {net} {
    set key [$net getId]
    if {[info exists ::clock_ports_of($key)]} {
        return $::clock_ports_of($key)
    }
    set ::clock_ports_of($key) {}
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isBlock]} continue
        set clock_inputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                lappend clock_inputs [$mterm getName]
            }
        }
        if {[llength $clock_inputs] && ![string match ICG* [$master getName]]} continue
        foreach input [$driver getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[llength $clock_inputs] && [[$input getMTerm] getName] ni $clock_inputs} continue
            lappend ports {*}[clock_ports [$input getNet]]
        }
    }
    set ports [lsort -unique $ports]
    set ::clock_ports_of($key) $ports
    return $ports
}

proc flop_domain {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            set roots [lsearch -all -inline -regexp [clock_ports [$iterm getNet]] {^clk_(core|d2d)$}]
            if {[llength $roots] == 1} {
                return [lindex $roots 0]
            }
            return "unknown"
        }
    }
    return "unclocked"
}

# ----------------------------------------------------------------------------
# Chains traced in the layout
# ----------------------------------------------------------------------------

# A cell with one signal input and one signal output (buffer, inverter, delay
# cell) passes the chain on. Hold repair in shift mode puts such cells
# between a flop's output and the next SI.
proc passes_on {master} {
    if {[$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
            CLOCK  { return 0 }
            SIGNAL {
                switch [$mterm getIoType] {
                    INPUT  { incr inputs }
                    OUTPUT { incr outputs }
                }
            }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# Returns what the nets reach through such cells: {flop INST} for an SI pin
# and {port NAME} for a scan_out port.
proc chain_loads {nets} {
    set found {}
    set queue $nets
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[passes_on [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Scan flops are the cells with an SI pin. Spare flops stay off the chains
# (plan, section 6.6) and are counted apart, used or not.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
            continue
        }
        dict set scan_flops [plain [$inst getName]] $inst
    }
}

set traced {}
set on_chain {}
set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
    incr port_count
}
for {set index 0} {$index < $port_count} {incr index} {
    set nets [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set flops {}
    set ending ""
    while {[llength $nets]} {
        set loads [chain_loads $nets]
        if {[llength $loads] != 1} {
            set after [expr {[llength $flops] ? "after [lindex $flops end]" : "at scan_in"}]
            set ending [expr {[llength $loads] ? "forks $after into [llength $loads] loads" : "breaks $after"}]
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} {
                set ending "ends at $target"
            }
            break
        }
        set name [plain [$target getName]]
        if {[dict exists $on_chain $name]} {
            set ending "meets $name again"
            break
        }
        dict set on_chain $name $index
        lappend flops $name
        set nets {}
        foreach output [$target getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    if {![llength $nets] && $ending eq ""} {
        set ending "breaks after [lindex $flops end]"
    }
    if {$ending ne ""} {
        lappend failures "chain $index in the layout $ending"
    }
    dict set traced $index $flops
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

if {$port_count != [dict size $listed]} {
    lappend failures "the layout has $port_count scan_in ports, the file [dict size $listed] chains"
}
set mismatched 0
set mixed 0
set longest_listed 0
set longest_traced 0
dict for {index flops} $traced {
    set longest_traced [expr {max($longest_traced, [llength $flops])}]
    if {[llength $flops] > $flop_limit} {
        lappend failures "chain $index in the layout holds [llength $flops] flops"
    }
    if {![dict exists $listed $index]} continue
    set file_flops [dict get $listed $index]
    if {$flops ne $file_flops} {
        incr mismatched
        for {set position 0} {[lindex $flops $position] eq [lindex $file_flops $position]} {incr position} {}
        lappend failures "chain $index differs from the file at flop [expr {$position + 1}]:\
                          [lindex $flops $position] in the layout, [lindex $file_flops $position] in the file"
    }
}
dict for {index flops} $listed {
    set longest_listed [expr {max($longest_listed, [llength $flops])}]
    if {[llength $flops] > $flop_limit} {
        lappend failures "chain $index in the file holds [llength $flops] flops"
    }
    set domains {}
    foreach name $flops {
        if {![dict exists $scan_flops $name]} {
            lappend failures "chain $index: $name is no scan flop of the layout"
            continue
        }
        dict incr domains [flop_domain [dict get $scan_flops $name]]
    }
    if {[dict size $domains] > 1 || ([dict size $domains] == 1 && [dict keys $domains] ni {clk_core clk_d2d})} {
        incr mixed
        lappend failures "chain $index mixes clock domains: $domains"
    } elseif {[dict size $domains] == 1 && [dict keys $domains] ne [dict get $chain_domain $index]} {
        lappend failures "chain $index is listed as [dict get $chain_domain $index] but holds [dict keys $domains] flops"
    }
}
set flops_by_domain {clk_core 0 clk_d2d 0}
dict for {name inst} $scan_flops {
    dict incr flops_by_domain [flop_domain $inst]
}
set unchained [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$unchained > 0} {
    lappend failures "$unchained scan flops of the layout are on no traced chain"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

figure scan_chains                  [dict size $listed]
figure scan_chain_longest_flops     $longest_listed
figure scan_chains_mixed            $mixed
figure scan_flops                   [dict size $scan_flops]
dict for {domain count} $flops_by_domain {
    figure scan_flops_$domain $count
}
figure scan_chains_traced           $port_count
figure scan_chain_longest_traced    $longest_traced
figure scan_chains_mismatched       $mismatched
figure scan_flops_unchained         $unchained
figure scan_flops_spare             $spare_flops

if {[llength $failures]} {
    foreach text [lrange $failures 0 19] {
        puts $text
    }
    if {[llength $failures] > 20} {
        puts "... [expr {[llength $failures] - 20}] more"
    }
    puts FAIL
    exit 1
}
puts PASS
