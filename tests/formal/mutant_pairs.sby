# ============================================================================
# mutant_pairs.sby  Tracker pair bits of the mutant change no completion
# ============================================================================

[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_verilog -formal clock_gate_cell.v tif_clock_gate.v tif_tracker.v tif_tracker_queue.v harness.v
prep -top harness
flatten
# Every gated clock must end up as an enable on the core clock
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
select -assert-none t:$*ff* w:core_clock %co:+[CLK] %d
setundef -zero

[files]
clock_gate_cell.v
rtl/tif_clock_gate.v
rtl/tif_tracker.v
rtl/tif_tracker_queue.v
harness.v
