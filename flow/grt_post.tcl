# ============================================================================
# grt_post.tcl    Slew and capacitance repair on global routes
# ============================================================================

# The placement estimate uses one average wire, so long nets that the
# router puts on M2 and M3 broke the slew limit after extraction (1,050
# pins at SS in run pass-2). They are repaired here on the routes' own
# layers. Timing repair stays in the routed ECO round.
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental

source $::env(BLOCK_ROOT)/flow/connect_supplies.tcl
