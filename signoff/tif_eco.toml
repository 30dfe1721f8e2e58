# ============================================================================
# tif_eco.toml  TIF sign-off configuration, metal revision on base B
# ============================================================================

include = ["signoff/tif.limits.toml", "signoff/tif_common.toml"]
name    = "tif"
design  = "build/eco/design.json"
patience = 3

[vars]
build = "build/tif"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints of 1.125 GHz as taped out with base B
[[mode]]
name = "func"
sdc  = ["base_b/constraints/tif_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["base_b/constraints/tif_shift.sdc"]

# The revision's RTL is rtl/ with the patches of eco/ (make eco-rtl), and
# files.synth is that RTL synthesized again (make eco-synth).
[files]
synth = "build/eco/synth/tif.v"
def   = "$build/metal/tif.def"
gds   = "$build/metal/tif.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Cells, fill, places, pins and outline are those of base B, so only wires
# and vias differ. No routing layer is frozen, since the change is routed
# on any of them.
[frozen]
start = "$build/final/tif.def"
keep  = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Power and area, as for release 1.2
# ----------------------------------------------------------------------------

# Standard-cell power at the testbench workload: the whole less the SRAM
# macros, whose figure rests on their typical-only views.
[[goal]]
figure = "stdcell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 10.24

# Below 8,200 um2 of standard cells, spares included
[[goal]]
figure = "cell_area_um2"
max    = 8199.9

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "doc/pins/pins_north.txt"
built     = "$build/metal/views/pins_north.txt"

[[rebuilt]]
committed = "doc/pins/pins_south.txt"
built     = "$build/metal/views/pins_south.txt"

[[rebuilt]]
committed = "doc/spare_map.txt"
built     = "$build/metal/views/spare_map.txt"
