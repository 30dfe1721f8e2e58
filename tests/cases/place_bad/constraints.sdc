# ============================================================================
# constraints.sdc  Functional constraints with a misspelled port
# ============================================================================

source constraints/tif_1250_func.sdc

set_false_path -hold -to [get_ports mesh_inv_vaild]
