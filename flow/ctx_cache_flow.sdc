# ============================================================================
# ctx_cache_flow.sdc    Flow constraints, functional with scan enable free
# ============================================================================

source $::env(BLOCK_ROOT)/constraints/ctx_cache_func.sdc

# Release scan_en in the flow so that the shift paths get hold repair as
# well. Sign-off holds it at 0 in func mode only.
unset_case_analysis [get_ports scan_en]

# With the enable free, its 19,000 loads would be timed for setup at the
# functional period. Shift mode times them at sign-off with the 5 ns input
# budget, so the flow skips that setup check to keep repair on functional
# paths.
set_false_path -setup -from [get_ports scan_en]
