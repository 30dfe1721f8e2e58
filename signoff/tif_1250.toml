# ============================================================================
# tif_1250.toml  TIF sign-off configuration, 1.25 GHz grade
# ============================================================================

include = ["signoff/tif_1250.limits.toml", "signoff/tif_common.toml"]
name    = "tif-1250"
design  = "design.json"
patience = 3

[vars]
build = "build/tif_1250"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tif_1250_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tif_1250_shift.sdc"]

[files]
synth = "$build/synth/tif.v"
def   = "$build/final/tif.def"
gds   = "$build/final/tif.gds"

# ----------------------------------------------------------------------------
# Power and area of the grade
# ----------------------------------------------------------------------------

# Standard-cell power at the testbench workload, TT, at 1.25 GHz: the whole
# less the SRAM macros, whose figure rests on their typical-only views.
# Release 1.3 took 10.173 mW at 1.125 GHz, or 11.30 mW scaled by frequency.
[[goal]]
figure = "stdcell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 11.40

# Clock tree power at the workload, TT: release 1.3's 3.044 mW scaled by
# frequency
[[goal]]
figure = "clock_power_mw"
max    = 3.38

# Standard cells, spares included, no more than release 1.4's 8,390 um2
[[goal]]
figure = "cell_area_um2"
max    = 8390.0

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The grade keeps the pins and pin order of release 1.3.
[[rebuilt]]
committed = "doc/pins/pins_north.txt"
built     = "$build/views/pins_north.txt"

[[rebuilt]]
committed = "doc/pins/pins_south.txt"
built     = "$build/views/pins_south.txt"
