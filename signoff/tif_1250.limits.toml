# ==========================================================================
# tif_1250.limits.toml  TLB-invalidation filter sign-off limits, 1.25 GHz grade
# ==========================================================================

kind  = "block"
kit   = "asap7"
cells = 98000          # ceiling, twice the 49,000-cell estimate

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64  = 1.2
macro_mw.fakeram7_256x34 = 0.9
macro_mw.fakeram7_256x32 = 0.7

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_d2d"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

[[timing.port]]
name      = "mesh_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "d2d_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# --------------------------------------------------------------------------
# Throughput and latency
# --------------------------------------------------------------------------

[[goal]]
figure = "bench_lookup_interval_cycles"
max    = 2.0

[[goal]]
figure = "bench_invalidate_interval_cycles"
max    = 1.0

[[goal]]
figure = "bench_max_request_to_invalidate_cycles"
max    = 6

# --------------------------------------------------------------------------
# Outline: the same die as the 1.125 GHz grade, so either grade drops in
# --------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 25700
max    = 25750
