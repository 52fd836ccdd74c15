# ============================================================================
# cap_whatif_tight.sdc    Functional constraints with half the period lost
# ============================================================================

source [file dirname [info script]]/../../constraints/ctx_cache_func.sdc

# 625 ps of setup uncertainty, which no database of this block meets
set_clock_uncertainty -setup 625 [get_clocks core_clk]
