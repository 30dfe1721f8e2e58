# ============================================================================
# extract.tcl  Parasitics of the routed layout for the timing checks
# ============================================================================

source [file join [file dirname [info script]] design.tcl]

require_env {TARGETS_RULES TARGETS_SPEF}

# A layout without signal wires would extract as pin loads only and time
# far too well.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    stop "$::env(TARGETS_DEF) has no routed signal wires"
}
puts "routed nets $routed"

# ASAP7 has one set of extraction rules, used at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TARGETS_RULES)
write_spef $::env(TARGETS_SPEF).part
file rename -force $::env(TARGETS_SPEF).part $::env(TARGETS_SPEF)
puts PASS
