# ============================================================================
# synth.tcl  Gate-level synthesis of base B, as taped out
# ============================================================================

lassign $argv netlist_file sdc_file report_dir
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $report_dir

# Libraries
# Cell libraries come first because the first one sets the units (ps, fF).
# The macro views are in ns and pF and are read last.
foreach vt {LVT RVT SLVT} {
    foreach group {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz
                   OA_*_SS_nldm_211120.lib.gz SIMPLE_*_SS_nldm_211120.lib.gz
                   SEQ_*_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]
    }
}
set macros {fakeram7_256x34 fakeram_256x64 fakeram7_256x32}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# Cell choice
# Quarter-drive and fractional cells crowd the pins, scan and gating cells
# are placed by later steps, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *DC_ASAP7*}
# Every constant output gets its own tie cell. Shared ties leave one net
# across both edges of the strip once placement takes out their buffers.
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers
# Registers keep the names and polarity of the RTL so that sign-off can
# pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# The tracker and in-flight tables are register arrays well over the
# default memory size.
set_memory_limit 262144
read_rtl -top tif {*}$rtl_files
link_design tif
read_sdc -read_dir /opt/signoff $sdc_file

set_thread_count 8
synthesize -effort high -stages $report_dir/stages

# Results
report_results                 > $report_dir/results.rpt
report_cell_usage              > $report_dir/cell_usage.rpt
report_design_area             > $report_dir/area.rpt
report_checks -path_count 20   > $report_dir/checks.rpt
write_netlist $netlist_file
