# ============================================================================
# fix_round.mk    The fix round after the closure round (not in the build)
# ============================================================================

# The Makefile does not include this file. These rules made the pre-update
# final database up to run lay-4 (commit f508bf8, flow variants fix and
# fixvt): the closure round's finishing steps in flow variant eco, a second
# routed round on sign-off's parasitics of that database, its Vt step and
# its finishing steps. The build now finishes the closure round's database
# itself (flow/flow.mk, stages eco-slew and pre-finish). To run the round
# on a build folder that holds the closure round's results:
#
#   make -f Makefile -f flow/fix_round.mk flow-fix-finish
#
# It writes the fix folder, which nothing in the build reads.

flow-eco-finish: flow-eco-margin
	$(FLOW_STAGE) eco-finish $(FLOW_ECO)/6_final.gds \
	  $(FLOW_STAMPS)/eco-margin.sha $(FLOW_LAYOUT) flow/final_pre.tcl -- \
	  '$(ORFS_ECO) $(ECO_FINISH_VT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds'

# ----------------------------------------------------------------------------
# Last violations, by a second round on the finished database
# ----------------------------------------------------------------------------

# The closure round routes every net anew, so sign-off reads new parasitics
# on its database and found a few hold and slew misses there (run eco-2).
# This round repairs them on those parasitics and reroutes only what it
# touches. It makes the pre-update final database, flow variant fix. Its
# database holds SLVT clock cells, so the SLVT Liberty is loaded with the
# others: read after the database, it left the clock cells unlinked and
# every path unclocked (no setup or hold violation found in the first try).
# The round's hold repair reads sign-off's parasitics, but the nets that it
# makes and the nets that it reroutes change after it: the fix round of
# run eco-2 repaired to 5 ps at FF and sign-off then found -3.9 ps on a
# scan link it had not touched, whose capture clock net had been rerouted
# as a neighbour. A second fix round with 10 ps and the flow's 20% slew
# margin made 1,815 cells and 17,021 nets to reroute, and its incremental
# routing stopped on DRT-1231. The fix and kit rounds therefore repair hold
# to 8 ps and slew and capacitance with a 10% margin (ROUND_HOLD_MARGIN and
# ROUND_SLEW_MARGIN, in flow/flow.mk).
# The fix round routes every net anew on its kept guides. Its incremental
# routing stopped on DRT-1231 in runs eco-4 and rel-1 (three stops each, the
# retries included) and in run lay-3 after 4,069 s, in the router's second
# iteration, and each retry costs up to an hour before the full routing
# that ends the round anyway.

FLOW_FIX    := $(FLOW_BUILD)/results/asap7/ctx_cache/fix
FIX_EXTRACT := build/signoff/eco-parasitics
ORFS_FIX     = $(ORFS) FLOW_VARIANT=fix

flow-fix-parasitics: flow-eco-finish
	$(FLOW_STAGE) fix-parasitics $(FIX_EXTRACT)/parasitics/SS.spef \
	  $(FLOW_STAMPS)/eco-finish.sha signoff/ctx_cache.toml signoff/ctx_cache.limits.toml -- \
	  'signoff run signoff/ctx_cache.toml -D variant=eco --only parasitics -j $(FLOW_THREADS) --out $(FIX_EXTRACT)'

flow-fix: flow-fix-parasitics
	$(FLOW_STAGE) fix $(FLOW_FIX)/5_route.odb \
	  $(FLOW_STAMPS)/fix-parasitics.sha $(FLOW_LAYOUT) $(ECO_ROUND_FILES) $(ECO_RETRY_FILES) -- \
	  'mkdir -p $(FLOW_FIX) \
	   && cp $(FLOW_ECO)/6_final.odb $(FLOW_FIX)/eco_in.odb \
	   && cp $(FLOW_ECO)/6_final.sdc $(FLOW_FIX)/eco_in.sdc \
	   && $(call eco_round_steps,$(ORFS_FIX) $(ECO_FINISH_VT),fix,full,\
	        ECO_DRC_REPORT=$(FLOW_BUILD)/reports/asap7/ctx_cache/eco/5_route_drc.rpt \
	        HOLD_SLACK_MARGIN=$(ROUND_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ROUND_SLEW_MARGIN) \
	        ECO_SPEF="slow $(CURDIR)/$(FIX_EXTRACT)/parasitics/SS.spef fast $(CURDIR)/$(FIX_EXTRACT)/parasitics/FF.spef")'

# Vt swaps on the fix round's routed database, with the margin step's
# scripts: setup 20 ps above zero at SS with the kit update's raised RC, no
# new hold miss at FF with the stock RC, footprints and places kept, so no
# wire moves. The fix round of run eco-4 routed every net anew after its
# incremental routing stopped on DRT-1231, and sign-off then read -30.4 ps
# of setup at SS on 7 endpoints, from the input tx_wr_handle[8] through
# the hold delay cell behind its port buffer to the write crossbar's
# select_tx flops. The delay cells are held, as in the margin step. The
# step works in flow variant fixvt, from a copy of the round's database,
# so that the round's own results stay as it wrote them.
FLOW_FIXVT     := $(FLOW_BUILD)/results/asap7/ctx_cache/fixvt
FIX_MARGIN_DIR := $(FLOW_BUILD)/fix-margin
FIX_MARGIN_RC   = FLOW_HOME=$(FLOW_HOME) WHATIF_DB=$(FLOW_FIXVT)/5_4_fix.odb \
                  openroad -exit -no_init -threads $(FLOW_THREADS) scripts/cap_whatif.tcl
ORFS_FIXVT      = $(ORFS) FLOW_VARIANT=fixvt

flow-fix-margin: flow-fix kit-update
	$(FLOW_STAGE) fix-margin $(FLOW_FIXVT)/5_route.odb \
	  $(FLOW_STAMPS)/fix.sha $(FLOW_LAYOUT) flow/eco_margin.tcl flow/read_slvt.tcl \
	  scripts/cap_whatif.tcl flow/eco_margin_apply.py $(KIT_DIR)/dont_use.tcl $(KIT_DIR)/rcx_patterns_kit.rules -- \
	  'rm -rf $(FLOW_FIXVT) $(FIX_MARGIN_DIR) && mkdir -p $(FLOW_FIXVT) $(FIX_MARGIN_DIR) \
	   && cp $(FLOW_FIX)/5_route.odb $(FLOW_FIXVT)/5_4_fix.odb \
	   && cp $(FLOW_FIX)/5_route.sdc $(FLOW_FIXVT)/5_4_fix.sdc \
	   && { WHATIF_CORNER=SS WHATIF_SPEF=$(FIX_MARGIN_DIR)/raised.spef \
	          $(FIX_MARGIN_RC) > $(FIX_MARGIN_DIR)/SS_before.log || test -s $(FIX_MARGIN_DIR)/raised.spef; } \
	   && { WHATIF_CORNER=FF WHATIF_SPEF=$(FIX_MARGIN_DIR)/stock.spef \
	          WHATIF_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	          $(FIX_MARGIN_RC) > $(FIX_MARGIN_DIR)/FF_stock.log || test -s $(FIX_MARGIN_DIR)/stock.spef; } \
	   && $(ORFS_FIXVT) $(ECO_FINISH_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco_margin.tcl RUN_LOG_NAME_STEM=5_5_margin \
	        MARGIN_IN=5_4_fix KIT_DIR=$(CURDIR)/$(KIT_DIR) \
	        MARGIN_SPEF_SLOW=$(FIX_MARGIN_DIR)/raised.spef MARGIN_SPEF_FAST=$(FIX_MARGIN_DIR)/stock.spef \
	   && openroad -python -exit -no_init flow/eco_margin_apply.py $(FLOW_FIXVT)/5_4_fix.odb \
	        $(FLOW_FIXVT)/5_5_margin.odb $(FLOW_FIXVT)/5_route.odb'

# The finishing steps run on the swapped database in flow variant fixvt,
# and their results are copied to the fix folder, where sign-off, the
# views and the kit round read the pre-update final database.
flow-fix-finish: flow-fix-margin
	$(FLOW_STAGE) fix-finish $(FLOW_FIX)/6_final.gds \
	  $(FLOW_STAMPS)/fix-margin.sha $(FLOW_LAYOUT) flow/final_pre.tcl -- \
	  'rm -f $(FLOW_FIX)/6_* \
	   && $(ORFS_FIXVT) $(ECO_FINISH_VT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	   && cp $(FLOW_FIXVT)/6_* $(FLOW_FIX)/'

