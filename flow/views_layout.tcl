# ============================================================================
# views_layout.tcl  Abstract, netlist and parasitics of the final block
# ============================================================================

read_db $::env(VIEWS_DATABASE)
set views $::env(VIEWS_DIR)

# Abstract and netlist
write_abstract_lef -bloat_occupied_layers $views/tif.lef

# Fill, decap and tap cells have no logic and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/tif.v

# Parasitics
# ASAP7 has one set of extraction rules, so one extraction serves every
# corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $views/tif.spef
