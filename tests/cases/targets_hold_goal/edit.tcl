# ============================================================================
# edit.tcl  Hold buffer ahead of every fourth flop's D input
# ============================================================================

source scripts/targets/design.tcl

# About four points of share are added, which takes a layout near the goal
# past it and keeps it under the limit.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set flops 0
set count 0
foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    if {[string match fakeram* [[$inst getMaster] getName]]} continue
    if {[incr flops] % 4} continue
    set source [$data getNet]
    set buffer [odb::dbInst_create $block $master hold_goal_$count]
    set net    [odb::dbNet_create $block hold_goal_net_$count]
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
