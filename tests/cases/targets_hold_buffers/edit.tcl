# ============================================================================
# edit.tcl  Hold buffer ahead of every flop's D input
# ============================================================================

source scripts/targets/design.tcl

# Each buffer is named as hold repair names its own, so the check counts it.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count 0
foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set clocked 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {!$clocked} continue
    set source [$data getNet]
    set buffer [odb::dbInst_create $block $master hold_bad_$count]
    set net    [odb::dbNet_create $block hold_bad_net_$count]
    $data disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $data connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr count
}
puts "$count hold buffers added"
write_def $::env(TARGETS_EDITED)
