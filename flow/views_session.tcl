# ============================================================================
# views_session.tcl  Routed block at one corner for the timer
# ============================================================================

set corner   $::env(VIEWS_CORNER)
set platform $::env(VIEWS_PLATFORM)
set library  $platform/lib/NLDM
set macros   {fakeram7_256x34 fakeram_256x64 fakeram7_256x32}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Libraries of the corner
# The fakeram views are typical only and stand in every corner.
set liberty_files {}
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach flavor {LVT RVT SLVT} {
    foreach {group release} $releases {
        lappend liberty_files $library/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
    }
}
foreach macro $macros {
    lappend liberty_files $library/$macro.lib
}
suppress_message STA 1212
foreach file $liberty_files {
    read_liberty $file
}

read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1

# Clock arrival at a register pin, in ps
# The path iterator sees only what the last search found, so both sides are
# searched first. Only clock paths count. A data arrival of the same clock can reach a
# register's clock pin through the clock muxes, and is left out.
proc clock_arrival {pin clock side} {
    worst_slack -$side
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    if {![llength $found]} {
        error "no $side arrival of $clock at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}
