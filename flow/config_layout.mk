# ============================================================================
# config_layout.mk    ORFS settings from the clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx16f_ASAP7_75t_L \
                                -sink_clustering_size 40 -sink_clustering_max_diameter 80
export PRE_CTS_TCL            = $(BLOCK_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(BLOCK_ROOT)/flow/cts_post.tcl
export BLOCK_FLOW_SDC         = $(BLOCK_ROOT)/flow/ctx_cache_flow.sdc

# Repair runs in cts_post.tcl, after the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER  = M4
export POST_GLOBAL_ROUTE_TCL  = $(BLOCK_ROOT)/flow/connect_supplies.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(BLOCK_ROOT)/flow/final_pre.tcl
