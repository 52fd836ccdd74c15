# ============================================================================
# config_layout.mk    ORFS settings from the clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Both trees are placed by cts_pre.tcl. The stage still calls the tree
# builder, so it is handed the control clock's port net, whose one load is
# the port buffer, and it skips that net (CTS-0041) and builds nothing.
export CTS_ARGS               = -buf_list BUFx16f_ASAP7_75t_L -clk_nets ctl_clk
export PRE_CTS_TCL            = $(BLOCK_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(BLOCK_ROOT)/flow/cts_post.tcl
export BLOCK_FLOW_SDC         = $(BLOCK_ROOT)/flow/ctx_cache_flow.sdc

# Repair runs in cts_post.tcl, after the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 20

# Scan inputs fed straight from the previous flop have 0 to 20 ps of hold
# slack at FF with ideal clocks (about 11,000 of them), so a 20 ps margin
# put a buffer on nearly every chain link. 5 ps covers the difference
# between the placement estimate and extraction. The routed ECO stage
# repairs what is left.
export HOLD_SLACK_MARGIN      = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER  = M4
export POST_GLOBAL_ROUTE_TCL  = $(BLOCK_ROOT)/flow/grt_post.tcl

# The stock repair after global routing was stopped after 25 minutes in run
# route-1 (hold -118 ps on 6,816 endpoints, still falling slowly), and a
# repair there can stop detailed routing (DRT-9419) while the clock tree
# misses its limits. Misses left here stay listed in signoff/pending until a
# scripted ECO on the routed database mends them.
export SKIP_INCREMENTAL_REPAIR = 1

# Bounds the detailed router's run time; violations left after the last
# iteration are written to 5_route_drc.rpt and read by sign-off.
export DETAILED_ROUTE_END_ITERATION = 20

# V1 keep-outs around the drawn CLK cuts of the clock gates, because the
# deck's V1.S.2 corner rule (23 nm) is not in the technology LEF (pass-2:
# 3 markers on the die, all at ICGx4DC CLK pins)
export PRE_DETAIL_ROUTE_TCL   = $(BLOCK_ROOT)/flow/drt_guard.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(BLOCK_ROOT)/flow/final_pre.tcl
