`verilator_config
// ============================================================================
// lint.vlt  Lint waivers for the kit's cell models
// ============================================================================

lint_off -file "*/verilog/stdcell/*"
