# ============================================================================
# views_timing.tcl  Liberty timing model of the block at one corner
# ============================================================================

set corner  $::env(VIEWS_CORNER)
set views   $::env(VIEWS_DIR)
set library $::env(VIEWS_LIBERTY_DIR)

# Libraries of the corner
# The fakeram views are typical only and stand in every corner.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach flavor {LVT RVT SLVT} {
    foreach {group release} $releases {
        read_liberty $library/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
    }
}
foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_256x32} {
    read_liberty $library/$macro.lib
}

read_db $::env(VIEWS_DATABASE)

# Functional constraints without drivers
# The model must not hold the slow library's input driver, which would add
# its delay to every arc. The constraints are this corner's standalone file,
# whose port budgets are numbers already.
set source [open $::env(VIEWS_SDC)]
set model_sdc [open $views/tif_model_$corner.sdc w]
set text ""
foreach line [split [read $source] \n] {
    append text $line \n
    if {![info complete $text]} {
        continue
    }
    if {![string match set_driving_cell* [string trim $text]]} {
        puts -nonewline $model_sdc $text
    }
    set text ""
}
close $source
close $model_sdc

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $views/tif.spef
read_sdc $views/tif_model_$corner.sdc
set_propagated_clock [all_clocks]

# The layout timer infers a clock-gating check where scan_clk meets clk_core
# in the clock mux, which would put scan_clk arcs against clk_core into the
# functional model. scan_clk is held still in functional mode, and the
# sign-off timer infers no such check, as in flow/tif_flow.sdc.
set_false_path -from [get_ports scan_clk]
read_spef $views/tif.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name tif_$corner $views/tif_$corner.lib
file delete $views/tif_model_$corner.sdc
