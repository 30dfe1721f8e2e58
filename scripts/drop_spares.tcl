# ============================================================================
# drop_spares.tcl  Unused spare cells out of a netlist copy
# ============================================================================

# A spare whose output is open drives nothing, so taking it out changes no
# output. Used spares and the tie cells stay.
set block [ord::get_db_block]
set dropped 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "drop_spares: $dropped unused spare cells left out"
