# ============================================================================
# mutant_pairs.sby  Tracker pair bits of the mutant change no completion
# ============================================================================

[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_verilog -formal tif_tracker.v tif_tracker_queue.v harness.v
prep -top harness
setundef -zero

[files]
rtl/tif_tracker.v
rtl/tif_tracker_queue.v
harness.v
