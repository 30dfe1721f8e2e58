# ============================================================================
# scan_swap.tcl  Swap plain flops for ASAP7 scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# Returns the clock ports that reach a net through buffers, inverters, the
# root multiplexers and clock gates. A clock gate's latch stops the walk, so
# its enable cone is not followed.
proc scan_clock_ports {net} {
    set key [$net getId]
    if {[info exists ::scan_clock_memo($key)]} {
        return $::scan_clock_memo($key)
    }
    set ::scan_clock_memo($key) {}
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            if {[regexp {^ICG} [$master getName]] && [[$input getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend ports {*}[scan_clock_ports [$input getNet]]
        }
    }
    set ports [lsort -unique $ports]
    set ::scan_clock_memo($key) $ports
    return $ports
}

array unset ::scan_clock_memo

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Flops to swap
# ----------------------------------------------------------------------------

# The reset synchronizers keep their plain flops (under u_rst_*), which
# sample the asynchronous reset pins and stay off the chains.
set kept_patterns {u_rst_*}

set flops {}
set kept  {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF} $master]} {
        continue
    }
    set keep [expr {![regexp {^DFFHQN?x[0-9]+_ASAP7_75t_} $master]}]
    foreach pattern $kept_patterns {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {$keep} {
        lappend kept $inst
    } else {
        lappend flops $inst
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each DFFHQNxN becomes SDFHxN. DFFHQx4 becomes SDFHx4 with an inverter
# ahead of D: the scan flop stores the complement of its data and has only
# QN, so the stored state and the output net both keep the polarity of the
# original register. Scan inputs wait on scan_en until stitching.
array set domain_count {clk_core 0 clk_d2d 0}
array set master_count {}
set inverters 0

foreach inst $flops {
    set name       [$inst getName]
    set old_master [[$inst getMaster] getName]
    regexp {^DFFHQ(N?)x([0-9]+)_ASAP7_75t_(.*)$} $old_master -> has_qn drive vt

    set clock_ports [scan_clock_ports [[$inst findITerm CLK] getNet]]
    set domains {}
    foreach port {clk_core clk_d2d} {
        if {[lsearch -exact $clock_ports $port] >= 0} {
            lappend domains $port
        }
    }
    if {[llength $domains] != 1} {
        error "scan_swap: $name is clocked from {$clock_ports}, not from exactly one of clk_core and clk_d2d"
    }
    set domain [lindex $domains 0]

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan master SDFHx${drive}_ASAP7_75t_$vt for $name"
    }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]

    [$scan_inst findITerm CLK] connect [[$inst findITerm CLK] getNet]
    [$scan_inst findITerm SE]  connect $enable_net
    [$scan_inst findITerm SI]  connect $enable_net

    set data_net   [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm [expr {$has_qn eq "N" ? "QN" : "Q"}]] getNet]
    if {$has_qn ne "N"} {
        set inverted_net [odb::dbNet_create $block "${name}_inverted_data"]
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] "${name}_data_inverter"]
        [$inverter findITerm A] connect $data_net
        [$inverter findITerm Y] connect $inverted_net
        set data_net $inverted_net
        incr inverters
    }
    [$scan_inst findITerm D] connect $data_net
    if {$output_net ne "NULL"} {
        [$scan_inst findITerm QN] connect $output_net
    }

    if {[$inst isPlaced]} {
        $scan_inst setLocation {*}[$inst getLocation]
        $scan_inst setPlacementStatus PLACED
    }

    odb::dbInst_destroy $inst
    $scan_inst rename $name
    odb::dbStringProperty_create $scan_inst scan_domain $domain

    incr domain_count($domain)
    incr master_count($old_master)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "%-28s %8d" "Flops swapped" [llength $flops]]
foreach domain {clk_core clk_d2d} {
    lappend lines [format "  %-26s %8d" $domain $domain_count($domain)]
}
foreach master [lsort [array names master_count]] {
    lappend lines [format "  %-26s %8d" $master $master_count($master)]
}
lappend lines [format "%-28s %8d" "Data inverters added" $inverters]
lappend lines [format "%-28s %8d" "Flops left without scan" [llength $kept]]

foreach line $lines {
    puts "scan_swap: $line"
}
if {[info exists ::env(REPORTS_DIR)]} {
    set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
    puts $report [join $lines \n]
    close $report
}
