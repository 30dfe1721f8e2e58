# ============================================================================
# port_buffers.tcl  A buffer of its own for every scan output
# ============================================================================

set block [ord::get_db_block]

# The chains are stitched after placement has buffered the ports, so a scan
# output can be left on the net of its last flop, beside that flop's other
# loads. Each such port gets a buffer that drives the port alone. The buffer
# and its net are kept from repair, which otherwise merged a port back onto a
# shared net.
set port_master [[ord::get_db] findMaster $::env(TIF_PORT_BUFFER)]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver NULL
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]
        && [$net getITermCount] == 1} {
        set_dont_touch [get_cells [$driver getName]]
        set_dont_touch [get_nets [$net getName]]
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]
    # An ECO round can meet the names of an earlier buffer.
    set suffix ""
    for {set copy 1} {[$block findInst buf_port_$name$suffix] ne "NULL"} {incr copy} {
        set suffix _$copy
    }
    set buffer [odb::dbInst_create $block $port_master buf_port_$name$suffix]
    set port_net [odb::dbNet_create $block ${name}_port$suffix]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$port_net getName]]
    utl::info FLW 14 "[$bterm getName] buffered by [$buffer getName] from [$net getName]"
}
global_connect
