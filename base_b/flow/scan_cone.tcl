# ============================================================================
# scan_cone.tcl  Clock domains in the fan-in cone of a net
# ============================================================================

# Returns the clock domains of the flops in the fan-in cone of a net.
proc scan_cone_domains {net} {
    set key [$net getId]
    if {[info exists ::scan_cone_memo($key)]} {
        return $::scan_cone_memo($key)
    }
    set ::scan_cone_memo($key) {}
    set domains {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set property [odb::dbStringProperty_find $inst scan_domain]
        if {$property ne "NULL"} {
            lappend domains [$property getValue]
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend domains {*}[scan_cone_domains [$input getNet]]
            }
        }
    }
    set domains [lsort -unique $domains]
    set ::scan_cone_memo($key) $domains
    return $domains
}
