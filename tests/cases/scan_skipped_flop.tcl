# ============================================================================
# scan_skipped_flop.tcl  Broken chain link for the shift test
# ============================================================================

# The third flop of chain 0 takes its scan input from the first, so the
# chain shifts one bit short of its recorded length.
set block [ord::get_db_block]

set chains [open $::env(SCAN_CHAINS_FILE)]
set order {}
set in_chain 0
while {[gets $chains line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> index]} {
        set in_chain [expr {$index == 0}]
    } elseif {$in_chain && [llength $order] < 3} {
        lappend order [string trim $line]
    }
}
close $chains

set first [$block findInst [lindex $order 0]]
set third [$block findInst [lindex $order 2]]
set scan_input [$third findITerm SI]
$scan_input disconnect
$scan_input connect [[$first findITerm QN] getNet]
puts "scan_skipped_flop: [lindex $order 2] now follows [lindex $order 0]"
