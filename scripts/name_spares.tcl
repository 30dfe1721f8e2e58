# ============================================================================
# name_spares.tcl  Used spare flops take their RTL names in a netlist copy
# ============================================================================

# A metal change turns a spare flop into a register of the changed RTL. In
# the copy that the equivalence check reads, the flop takes the register's
# name, so that the checker can pair it by name as it pairs every register
# of base B. The file SPARE_NAMES holds one line 'SPARE RTL_NAME' for each;
# the metal stage writes it. Nothing else changes.
set block [ord::get_db_block]
if {![info exists ::env(SPARE_NAMES)] || ![file readable $::env(SPARE_NAMES)]} {
    puts "name_spares: no readable SPARE_NAMES file"
    exit 1
}
set names [open $::env(SPARE_NAMES)]
set renamed 0
foreach text [split [read $names] \n] {
    if {[string trim $text] eq "" || [string match #* $text]} continue
    lassign $text spare rtl
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        puts "name_spares: no cell $spare"
        exit 1
    }
    if {![$inst rename "${rtl}\$_DFF_P_"]} {
        puts "name_spares: $spare cannot take the name $rtl"
        exit 1
    }
    incr renamed
}
close $names
if {$renamed == 0} {
    puts "name_spares: SPARE_NAMES names no spare"
    exit 1
}
puts "name_spares: $renamed spare flops take their RTL names"
