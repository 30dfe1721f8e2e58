# ============================================================================
# timing.tcl  Hold slack and clock arrivals for one mode and corner
# ============================================================================

source [file join [file dirname [info script]] design.tcl]

require_env {TARGETS_SPEF TARGETS_SDC TARGETS_MODE TARGETS_CORNER TARGETS_LIBERTY_DIR
             TARGETS_MACROS TARGETS_REPORT}
set mode   $::env(TARGETS_MODE)
set corner $::env(TARGETS_CORNER)
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The platform's releases of the cell libraries. The fakeram views are
# typical only, so every corner reads the same ones, and the SDC gives them
# their own derate.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set libraries {}
foreach flavor {LVT RVT SLVT} {
    foreach {group release} $releases {
        lappend libraries $::env(TARGETS_LIBERTY_DIR)/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
    }
}
foreach macro $::env(TARGETS_MACROS) {
    lappend libraries $::env(TARGETS_LIBERTY_DIR)/$macro.lib
}
foreach library $libraries {
    if {![file readable $library] || [catch {read_liberty $library} message]} {
        stop "cannot read $library"
    }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The SDC places the port delays at the mean register clock arrival, which
# needs the parasitics first. Its set_load lines are timed right only once
# the SPEF has been read again.
if {![file readable $::env(TARGETS_SPEF)]} {
    stop "cannot read $::env(TARGETS_SPEF)"
}
read_spef $::env(TARGETS_SPEF)
# The timer passes no edge through an integrated clock gate whose test
# enable is held at 1, so in shift it would leave every register behind a
# gate untimed, and the mean register arrival that the port budgets count
# from would leave them out. The gates' test enables are held at 0 before
# the constraints are read, as in the layout flow's shift analysis, so that
# every register is timed as sign-off times it. In func they are 0 anyway.
set gate_tests [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] \
                    -filter "lib_pin_name == SE"]
if {[llength $gate_tests]} {
    set_case_analysis 0 $gate_tests
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(TARGETS_SDC)} message]} {
    stop "cannot read $::env(TARGETS_SDC): $message"
}
set_propagated_clock [all_clocks]

read_spef $::env(TARGETS_SPEF)

# A driver without parasitics is a fault of the inputs only where its net
# has a load. Unused inputs and spare tie outputs carry no wire.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach text [split $annotation \n] {
    set name [string trim $text]
    if {$name eq "" || [string match Found* $name]} continue
    set loads 0
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        set net [get_nets -quiet -of_objects $pins]
        if {[llength $net]} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
    } else {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            foreach iterm [[$bterm getNet] getITerms] {
                incr loads [$iterm isInputSignal]
            }
        }
    }
    if {$loads} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    stop "[llength $unannotated] loaded nets have no parasitics in $::env(TARGETS_SPEF),\
          among them [lrange $unannotated 0 4]"
}

set report [open $::env(TARGETS_REPORT).part w]
puts $report "layout      $::env(TARGETS_DEF)"
puts $report "parasitics  $::env(TARGETS_SPEF)"
puts $report "mode        $mode"
puts $report "corner      $corner"

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# ----------------------------------------------------------------------------
# Hold by clock
# ----------------------------------------------------------------------------

# Each line: hold CLOCK WORST_PS ENDPOINT FAILING_ENDPOINTS TOTAL_PS. The
# clock is the path group, which is the capturing clock. "all" takes every
# group, recovery and removal included.
proc hold_line {group} {
    set selection [expr {$group eq "all" ? {} : [list -path_group $group]}]
    set worst [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$selection]
    if {![llength $worst]} {
        return [format "hold  %-10s none" $group]
    }
    set slack 1e30
    set endpoint ""
    foreach path $worst {
        if {[get_property $path slack] < $slack} {
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    set failing 0
    set total 0.0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max 0 {*}$selection] {
        if {[get_property $path slack] < 0} {
            incr failing
            set total [expr {$total + [get_property $path slack]}]
        }
    }
    format "hold  %-10s %9.2f  %s  %d  %.2f" $group $slack $endpoint $failing $total
}

puts $report [hold_line all]
foreach clock [all_clocks] {
    puts $report [hold_line [get_name $clock]]
}

# Each line: scanport DIRECTION WORST_PS ENDPOINT, for the hold paths from
# the scan inputs and to the scan outputs
foreach {direction selection} [list input [list -from [get_ports {scan_in[*]}]] \
                                   output [list -to [get_ports {scan_out[*]}]]] {
    set worst [find_timing_paths -path_delay min {*}$selection -group_path_count 1 -endpoint_path_count 1]
    set slack 1e30
    set endpoint -
    foreach path $worst {
        if {[get_property $path slack] < $slack} {
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        puts $report [format "scanport  %-6s %9.2f  %s" $direction $slack $endpoint]
    } else {
        puts $report [format "scanport  %-6s none  -" $direction]
    }
}

# ----------------------------------------------------------------------------
# Hold at the SRAM inputs
# ----------------------------------------------------------------------------

# Each line: sram INSTANCE WORST_PS ENDPOINT UNTIMED_INPUTS. An input that
# is neither constant nor hold-checked counts as untimed.
set sram_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_names [$inst getName]
    }
}
set srams [lmap name [lsort $sram_names] {get_cells $name}]
foreach sram $srams {
    set inputs {}
    set untimed 0
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} continue
        if {[llength [sta::pin_sim_logic_value $pin]] && [sta::pin_sim_logic_value $pin] in {0 1}} continue
        lappend inputs $pin
        if {![finite [get_property $pin slack_min]]} {
            incr untimed
        }
    }
    set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -endpoint_path_count 1]
    set slack 1e30
    set endpoint "-"
    foreach path $paths {
        if {[get_property $path slack] < $slack} {
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    if {[finite $slack]} {
        puts $report [format "sram  %-28s %9.2f  %s  %d" [get_full_name $sram] $slack $endpoint $untimed]
    } else {
        puts $report [format "sram  %-28s none  -  %d" [get_full_name $sram] $untimed]
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at the sinks
# ----------------------------------------------------------------------------

# The arrival at a sink is the mean of its early and late arrival of the
# active edge, less the edge's time at the source. The derates are 5% early
# and late, so the mean is the arrival without them. Sinks are the clock
# pins of the edge-triggered registers and of the SRAMs. Clock gates are no
# sinks.
# Each line: latency CLOCK KIND SINKS MIN_PS MIN_PIN MAX_PS MAX_PIN.

# Only paths tagged as the clock count. The budget on scan_clk, which the
# func SDC gives against clk_core, also reaches the clock pins as data.
proc arrival {pin edge clock} {
    set vertex [lindex [$pin vertices] 0]
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name source]
                && $name eq [get_name $clock] && $source eq $mark} {
                dict lappend times $side [$path arrival]
            }
        }
        $paths finish
    }
    if {![dict exists $times min] || ![dict exists $times max]} {
        return ""
    }
    set early [tcl::mathfunc::min {*}[dict get $times min]]
    set late  [tcl::mathfunc::max {*}[dict get $times max]]
    sta::time_sta_ui [expr {($early + $late) / 2 - [$clock time $edge]}]
}

proc latency_line {clock kind sinks} {
    set count 0
    set low  {1e30 -}
    set high {-1e30 -}
    foreach {pin edge} $sinks {
        set time [arrival $pin $edge $clock]
        if {$time eq ""} continue
        incr count
        if {$time < [lindex $low 0]} {
            set low [list $time [get_full_name $pin]]
        }
        if {$time > [lindex $high 0]} {
            set high [list $time [get_full_name $pin]]
        }
    }
    if {$count == 0} {
        return [format "latency  %-10s %-9s 0" [get_name $clock] $kind]
    }
    format "latency  %-10s %-9s %d  %.2f  %s  %.2f  %s" [get_name $clock] $kind $count \
        [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1]
}

set sram_clock_pins {}
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            lappend sram_clock_pins $pin
        }
    }
}
foreach clock [all_clocks] {
    set registers {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(TARGETS_MACROS)} continue
            lappend registers $pin $edge
        }
    }
    set macros {}
    foreach pin $sram_clock_pins {
        if {[get_name $clock] in [lmap item [get_property $pin clocks] {get_name $item}]} {
            lappend macros $pin rise
        }
    }
    puts $report [latency_line $clock registers $registers]
    puts $report [latency_line $clock macros $macros]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Each line: gating CHECK WORST_PS ENDPOINT STARTPOINT GATES, for the setup
# and hold checks at the enable pins of the integrated clock gates.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] \
                      -filter "lib_pin_name == ENA"]
foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_delay $delay -to $gate_enables -group_path_count 1 \
                   -endpoint_path_count 1]
    set slack 1e30
    set endpoint -
    set startpoint -
    foreach path $worst {
        if {[get_property $path slack] < $slack} {
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            set startpoint [get_full_name [get_property $path startpoint]]
        }
    }
    if {[llength $gate_enables] && [finite $slack]} {
        puts $report [format "gating  %-6s %9.2f  %s  %s  %d" $check $slack $endpoint $startpoint \
                          [llength $gate_enables]]
    } else {
        puts $report [format "gating  %-6s none  -  -  %d" $check [llength $gate_enables]]
    }
}

# ----------------------------------------------------------------------------
# Scan enable in shift
# ----------------------------------------------------------------------------

# Both sign-off modes hold scan_en constant, so its change between shift and
# capture is timed here. It is set free, with the budget of the other scan
# ports on scan_clk, and the gates' test enables follow it, so the gates
# pass the clock as in capture. Each line: scanenable CHECK WORST_PS
# ENDPOINT PINS, over the SE pins of the scan flops and the clock gates.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    if {[llength $gate_tests]} {
        unset_case_analysis $gate_tests
    }
    set enable_budget [at_mean_arrival scan_clk]
    set_input_delay {*}$enable_budget -max 4000 [get_ports scan_en]
    set_input_delay {*}$enable_budget -min 0    [get_ports scan_en]
    set enable_cells [concat [get_cells -filter "ref_name =~ SDF*"] [get_cells -quiet -filter "ref_name =~ ICG*"]]
    set enable_pins [get_pins -of_objects $enable_cells -filter "lib_pin_name == SE"]
    foreach {check delay} {setup max hold min} {
        set slack 1e30
        set endpoint -
        foreach path [find_timing_paths -path_delay $delay -from [get_ports scan_en] -to $enable_pins \
                          -group_path_count 1 -endpoint_path_count 1] {
            if {[get_property $path slack] < $slack} {
                set slack [get_property $path slack]
                set endpoint [get_full_name [get_property $path endpoint]]
            }
        }
        if {[finite $slack]} {
            puts $report [format "scanenable  %-6s %9.2f  %s  %d" $check $slack $endpoint [llength $enable_pins]]
        } else {
            puts $report [format "scanenable  %-6s none  -  %d" $check [llength $enable_pins]]
        }
    }
}

puts $report "complete"
close $report
file rename -force $::env(TARGETS_REPORT).part $::env(TARGETS_REPORT)
puts "report $::env(TARGETS_REPORT)"
puts PASS
