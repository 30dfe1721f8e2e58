# ============================================================================
# slvt_share.tcl  SLVT share of the standard cells
# ============================================================================

source [file join [file dirname [info script]] design.tcl]

# The specification's limit, in percent of the standard cells by count
set share_limit 28.0

# ----------------------------------------------------------------------------
# Cells by threshold
# ----------------------------------------------------------------------------

# The flavor is the suffix of the ASAP7 master name (_L, _R, _SL).
# Fill and decap cells come in every flavor and are left out.
array set flavor_count {LVT 0 RVT 0 SLVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} continue
    switch -regexp -- [$master getName] {
        {_SL$}  { incr flavor_count(SLVT) }
        {_L$}   { incr flavor_count(LVT) }
        {_R$}   { incr flavor_count(RVT) }
        default { incr flavor_count(other) }
    }
}
set cell_count [expr {$flavor_count(LVT) + $flavor_count(RVT) + $flavor_count(SLVT) + $flavor_count(other)}]
if {$cell_count == 0} {
    stop "no standard cells in $::env(TARGETS_DEF)"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set share [expr {100.0 * $flavor_count(SLVT) / $cell_count}]
figure standard_cells      $cell_count
figure lvt_cells           $flavor_count(LVT)
figure rvt_cells           $flavor_count(RVT)
figure slvt_cells          $flavor_count(SLVT)
figure slvt_share_pct      [format %.2f $share]

if {$share > $share_limit} {
    puts [format "SLVT cells are %.2f%% of the standard cells, over %.0f%%" $share $share_limit]
    puts FAIL
    exit 1
}
puts PASS
