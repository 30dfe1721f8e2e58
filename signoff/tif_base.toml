# ============================================================================
# tif_base.toml  TIF sign-off configuration, base B
# ============================================================================

include = ["signoff/tif.limits.toml", "signoff/tif_common.toml"]
name    = "tif-base"
design  = "base_b/design.json"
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

[files]
synth = "$build/synth/tif.v"
def   = "$build/final/tif.def"
gds   = "$build/final/tif.gds"

# ----------------------------------------------------------------------------
# Power and area of release 1.2
# ----------------------------------------------------------------------------

# Standard-cell power at the testbench workload: the whole less the SRAM
# macros, whose figure rests on their typical-only views. At most the
# 10.24 mW of release 1.1.
[[goal]]
figure = "stdcell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 10.24

# Below 8,200 um2 of standard cells (8,364.9 um2 in release 1.1)
[[goal]]
figure = "cell_area_um2"
max    = 8199.9

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "doc/pins/pins_north.txt"
built     = "$build/views/pins_north.txt"

[[rebuilt]]
committed = "doc/pins/pins_south.txt"
built     = "$build/views/pins_south.txt"
