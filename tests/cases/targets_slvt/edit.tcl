# ============================================================================
# edit.tcl  Swap cells to SLVT until 30% of the standard cells
# ============================================================================

source scripts/targets/design.tcl

set block [ord::get_db_block]
set cells 0
set slvt  0
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    } elseif {[regexp {^(.*)_(L|R)$} [$master getName] -> base]} {
        lappend candidates [list [$inst getName] $inst $base]
    }
}

# Instances are taken in name order, so the edit is the same on every run.
set needed [expr {int(ceil(0.30 * $cells)) - $slvt}]
set swapped 0
foreach candidate [lsort -index 0 $candidates] {
    if {$swapped >= $needed} break
    lassign $candidate name inst base
    set twin [[ord::get_db] findMaster ${base}_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "$swapped cells swapped to SLVT"
write_def $::env(TARGETS_EDITED)
