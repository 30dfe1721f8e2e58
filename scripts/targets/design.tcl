# ============================================================================
# design.tcl  Layout reader and common procedures for target checks
# ============================================================================

# A check that cannot read its inputs fails.
proc stop {text} {
    puts $text
    puts FAIL
    exit 1
}

proc figure {name value} {
    puts [format "FIGURE %-34s %s" $name $value]
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            stop "$name is not set"
        }
    }
}

# Macros, taps, fill and decap are not standard cells here. The router's
# fill on ASAP7 is made of DECAP and FILLER cells, both of class SPACER.
proc standard_cell {master} {
    if {[$master isBlock]} {
        return 0
    }
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
        return 0
    }
    return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc cell_area {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

require_env {TARGETS_LEFS TARGETS_DEF}
foreach lef $::env(TARGETS_LEFS) {
    if {![file readable $lef]} {
        stop "cannot read $lef"
    }
    read_lef $lef
}
if {![file readable $::env(TARGETS_DEF)]} {
    stop "cannot read $::env(TARGETS_DEF)"
}
if {[catch {read_def $::env(TARGETS_DEF)} message]} {
    stop "cannot read $::env(TARGETS_DEF): $message"
}
if {[ord::get_db_block] eq "NULL" || [llength [[ord::get_db_block] getInsts]] == 0} {
    stop "$::env(TARGETS_DEF) holds no placed design"
}
puts "layout $::env(TARGETS_DEF)"
