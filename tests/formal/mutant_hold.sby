# ============================================================================
# mutant_hold.sby  Hold of in-flight entry 0 never decides its freeing
# ============================================================================

[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_verilog -formal tif_lookup.v tif_inflight.v harness.v
prep -top harness
setundef -zero

[files]
rtl/tif_lookup.v
rtl/tif_inflight.v
harness.v
