# ============================================================================
# edit.tcl  Clock one SRAM late through a weak delay cell
# ============================================================================

source scripts/targets/design.tcl

# The buffer that drives the clock pin of way 1's tag SRAM becomes an
# HB1xp67. Its wires stay as routed, so the layout's parasitics still apply.
set block [ord::get_db_block]
set sram  [$block findInst u_way1.u_tag_ram.u_macro]
if {$sram eq "NULL"} {
    stop "no u_way1.u_tag_ram.u_macro in $::env(TARGETS_DEF)"
}
set driver NULL
foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq "NULL" || ![$driver swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]]} {
    stop "cannot swap the clock driver of u_way1.u_tag_ram.u_macro"
}
puts "[$driver getName] is now [[$driver getMaster] getName]"
write_def $::env(TARGETS_EDITED)
