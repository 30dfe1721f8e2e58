# ============================================================================
# write_def.tcl  Database to DEF for viewers and checks
# ============================================================================

read_db $::env(DEF_DATABASE)
write_def $::env(DEF_FILE)
