# ============================================================================
# edit.tcl  Placement faults for the place check to find
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc shift {name dx dy} {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
    $inst setPlacementStatus $status
}

# Macros
# Way 3's tag macro slides onto its vector macro, the summary macro drops
# off the M4 tracks and way 0's vector macro rises past the core.
shift u_way3.u_tag_ram.u_macro -10.0 0.0
shift u_summary.u_ram.u_macro 0.0 -0.012
shift u_way0.u_vec_ram.u_macro 0.0 0.96

# Open clock and supply
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        puts "edit: [$inst getName] has no clock"
        break
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^NAND2} [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "edit: [$inst getName] has no VDD"
        break
    }
}
