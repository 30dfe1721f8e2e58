# ============================================================================
# mutant_slot.sby  Summary slot 2 loads only while free
# ============================================================================

[options]
mode prove
# The failing case fills all six slots, three cycles each, before its trace
depth 24

[engines]
smtbmc yices

[script]
read_verilog -formal clock_gate_cell.v tif_clock_gate.v tif_summary.v tif_sram_256x32.v summary_ram.v harness.v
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
rtl/tif_summary.v
rtl/tif_sram_256x32.v
summary_ram.v
harness.v
