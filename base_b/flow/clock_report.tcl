# ============================================================================
# clock_report.tcl  Clock tree, hold and SRAM clock figures by corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corners  {slow SS fast FF}

define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group [list AO_*_${suffix}_nldm_211120.lib.gz INVBUF_*_${suffix}_nldm_220122.lib.gz \
                           OA_*_${suffix}_nldm_211120.lib.gz SIMPLE_*_${suffix}_nldm_211120.lib.gz \
                           SEQ_*_${suffix}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list * $vt] $group]
        }
    }
    foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_256x32} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report [open $::env(CLOCK_REPORT) w]

proc line {text} {
    puts $::report $text
    puts $text
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

line "Worst slack by corner (ps)"
line [format "  %-6s %-9s %9s %11s %9s %11s" corner clock setup "setup TNS" hold "hold TNS"]
foreach corner [dict keys $corners] {
    foreach clock {clk_core clk_d2d} {
        set figures {}
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
                           -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set worst 0.0
            set total 0.0
            foreach path $paths {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                set total [expr {$total + $slack}]
            }
            if {![llength $paths]} {
                set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $clock]
                set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]
            }
            lappend figures $worst $total
        }
        line [format "  %-6s %-9s %9.1f %11.1f %9.1f %11.1f" $corner $clock {*}$figures]
    }
}
line ""

# ----------------------------------------------------------------------------
# Tree latency and skew
# ----------------------------------------------------------------------------

foreach corner [dict keys $corners] {
    report_clock_latency -corner $corner -digits 1 > $::env(CLOCK_REPORT).$corner.latency
    report_clock_skew -setup -corner $corner -digits 1 > $::env(CLOCK_REPORT).$corner.skew
    set handle [open $::env(CLOCK_REPORT).$corner.latency]
    line "Clock latency at $corner"
    foreach text [split [read $handle] \n] {
        if {[string trim $text] ne ""} {
            line "  $text"
        }
    }
    close $handle
    set handle [open $::env(CLOCK_REPORT).$corner.skew]
    line "Clock skew at $corner"
    foreach text [split [read $handle] \n] {
        if {[string trim $text] ne ""} {
            line "  $text"
        }
    }
    close $handle
}
line ""

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------

set srams [get_cells -filter "ref_name =~ fakeram*" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
line "Hold at the SRAM inputs (ps)"
foreach corner [dict keys $corners] {
    set paths [find_timing_paths -path_delay min -corner $corner -to $sram_inputs \
                   -group_path_count 1 -endpoint_path_count 1]
    set path [lindex $paths 0]
    line [format "  %-6s worst %7.1f  at %s" $corner [get_property $path slack] \
              [get_full_name [get_property $path endpoint]]]
}
line ""

# The offset is the launch register's clock arrival less the SRAM's, less
# the reconvergence credit, on the path with the least hold slack into each
# SRAM. It is positive when the SRAM is clocked early.
line "SRAM clock offset on the worst hold path (ps)"
line [format "  %-28s %12s %12s" SRAM "offset slow" "offset fast"]
foreach sram $srams {
    set offsets {}
    foreach corner [dict keys $corners] {
        set inputs [get_pins -of_objects $sram -filter "direction == input"]
        with_output_to_variable text {
            report_checks -path_delay min -corner $corner -to $inputs -format full_clock -digits 1
        }
        set launch  [regexp -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+\S\s+\S+/CLK \(} $text]
        set capture [regexp -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+\S\s+\S+/clk \(fakeram} $text]
        set credit  [regexp -inline -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text]
        if {[llength $launch] == 2 && [llength $capture] == 2} {
            set crpr [expr {[llength $credit] == 2 ? -[lindex $credit 1] : 0}]
            lappend offsets [format %.1f [expr {[lindex $launch 1] - [lindex $capture 1] + $crpr}]]
        } else {
            lappend offsets -
        }
    }
    line [format "  %-28s %12s %12s" [get_full_name $sram] {*}$offsets]
}
line ""

# ----------------------------------------------------------------------------
# Added cells
# ----------------------------------------------------------------------------

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set tree_area 0.0
set tree_count 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr tree_count
        set tree_area [expr {$tree_area + $area}]
    }
}
line "Cells after the tree"
line [format "  standard cells  %8d  %9.1f um2" $cells $cell_area]
line [format "  clock tree      %8d  %9.1f um2" $tree_count $tree_area]
line [format "  hold buffers    %8d  %9.1f um2  (%.2f%% of cell area)" $hold_count $hold_area \
          [expr {100.0 * $hold_area / $cell_area}]]
line [format "  SLVT cells      %8d  (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $report
