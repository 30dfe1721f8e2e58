# ============================================================================
# cts_pre.tcl  SRAM clock pins set aside before the tree
# ============================================================================

# The SRAM clock pins leave the clock net while the register tree is built,
# so the tree balances them neither early nor late. cts_post.tcl hangs them
# on a higher level of the finished tree.
set block [ord::get_db_block]
set ::tif_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 10 "SRAM [$inst getName] has no clock"
    }
    lappend ::tif_sram_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
}
utl::info FLW 11 "[llength $::tif_sram_clocks] SRAM clock pins set aside for the tree"
