# ============================================================================
# buffer_origins.tcl  Instance list of one stage database
# ============================================================================

proc stop {text} {
    puts $text
    puts FAIL
    exit 1
}

# Inputs
foreach name {BUFFER_ORIGINS_DB BUFFER_ORIGINS_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set database $::env(BUFFER_ORIGINS_DB)
set list     $::env(BUFFER_ORIGINS_LIST)
if {![file readable $database]} {
    stop "cannot read $database"
}
if {[catch {read_db $database} message]} {
    stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no design"
}
set dbu [$block getDefUnits]

# Instance list
# Each line holds the name, the master and the origin in microns. Fill,
# decap and tap cells are left out. They carry no logic, and the final
# database holds about 75,000 of them.
file mkdir [file dirname $list]
set out [open $list.part w]
set written 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f" [$inst getName] [$master getName] \
                   [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr written
}
close $out
file rename -force $list.part $list
puts "buffer_origins: $written instances of $database in $list"
