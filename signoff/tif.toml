# ============================================================================
# tif.toml  TIF sign-off configuration, 1.125 GHz
# ============================================================================

include = ["signoff/tif.limits.toml", "signoff/tif_common.toml"]
name    = "tif"
design  = "designs/tif.json"
patience = 3

[vars]
build = "build/tif"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tif_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tif_shift.sdc"]

[files]
synth = "$build/synth/tif.v"
def   = "$build/final/tif.def"
gds   = "$build/final/tif.gds"

# ----------------------------------------------------------------------------
# Power and area
# ----------------------------------------------------------------------------

# Standard-cell power at the testbench workload, TT: the whole less the SRAM
# macros, whose figure rests on their typical-only views. At most the
# 10.24 mW that release 1.3 met.
[[goal]]
figure = "stdcell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 10.24

# Standard cells, spares included, below 8,200 um2, as in release 1.3
[[goal]]
figure = "cell_area_um2"
max    = 8199.9

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The pins and pin order of release 1.3
[[rebuilt]]
committed = "doc/pins/pins_north.txt"
built     = "$build/views/pins_north.txt"

[[rebuilt]]
committed = "doc/pins/pins_south.txt"
built     = "$build/views/pins_south.txt"
