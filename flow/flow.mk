# ============================================================================
# flow.mk    Make rules from synthesis through placement
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_BUILD   := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/ctx_cache/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/ctx_cache/base
FLOW_STAGE   := scripts/flow_stage.sh
FLOW_PYTHON  := openroad -python -exit -threads $(FLOW_THREADS)
FLOW_TCL     := openroad -exit -no_init -threads $(FLOW_THREADS)

export FLOW_STAMPS := $(FLOW_BUILD)/stamps

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so the
# whole list is given on the command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_BUILD) \
       NUM_CORES=$(FLOW_THREADS) \
       DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := flow/ctx_cache_flow.sdc constraints/ctx_cache_func.sdc

.PHONY: place final ci-flow flow-synth flow-floorplan flow-macros flow-taps \
        flow-pdn flow-global-place flow-resize flow-detail-place flow-cts \
        flow-global-route flow-detail-route flow-finish flow-eco-parasitics flow-eco flow-eco-margin \
        flow-eco-slew flow-pre-finish \
        flow-check-global \
        flow-check-detail

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

flow-synth:
	$(FLOW_STAGE) synth $(FLOW_RESULTS)/1_synth.odb \
	  $(FLOW_RTL) $(FLOW_SDC) flow/config.mk -- \
	  '$(ORFS) do-yosys-canonicalize do-yosys do-1_synth'

# ----------------------------------------------------------------------------
# Floorplan, macros and pins, taps, power grid
# ----------------------------------------------------------------------------

flow-floorplan: flow-synth
	$(FLOW_STAGE) floorplan $(FLOW_RESULTS)/2_1_floorplan.odb \
	  $(FLOW_STAMPS)/synth.sha flow/floorplan.py flow/scan_swap.tcl -- \
	  '$(FLOW_PYTHON) flow/floorplan.py size $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/floorplan_area.mk \
	   && $(ORFS) do-2_1_floorplan'

flow-macros: flow-floorplan
	$(FLOW_STAGE) macros $(FLOW_RESULTS)/2_2_floorplan_macro.odb \
	  $(FLOW_STAMPS)/floorplan.sha flow/floorplan.py -- \
	  '$(FLOW_PYTHON) flow/floorplan.py place $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_floorplan_macro.odb'

flow-taps: flow-macros
	$(FLOW_STAGE) taps $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb \
	  $(FLOW_STAMPS)/macros.sha -- \
	  '$(ORFS) do-2_3_floorplan_tapcell'

flow-pdn: flow-taps
	$(FLOW_STAGE) pdn $(FLOW_RESULTS)/2_floorplan.odb \
	  $(FLOW_STAMPS)/taps.sha flow/pdn.tcl -- \
	  '$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc'

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins are placed with the floorplan, so the stock pin placement step is
# replaced by a copy to keep them where they are.
flow-global-place: flow-pdn
	$(FLOW_STAGE) global-place $(FLOW_RESULTS)/3_3_place_gp.odb \
	  $(FLOW_STAMPS)/pdn.sha flow/scan_stitch.tcl flow/scan_tree.tcl flow/connect_supplies.tcl -- \
	  '$(ORFS) do-3_1_place_gp_skip_io \
	   && cp $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb \
	   && $(ORFS) do-3_3_place_gp'

flow-resize: flow-global-place
	$(FLOW_STAGE) resize $(FLOW_RESULTS)/3_4_place_resized.odb \
	  $(FLOW_STAMPS)/global-place.sha flow/connect_supplies.tcl -- \
	  '$(ORFS) do-3_4_place_resized'

flow-detail-place: flow-resize
	$(FLOW_STAGE) detail-place $(FLOW_RESULTS)/3_place.odb \
	  $(FLOW_STAMPS)/resize.sha flow/connect_supplies.tcl -- \
	  '$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc'

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

FLOW_LAYOUT := flow/config_layout.mk $(FLOW_SDC)

flow-cts: flow-detail-place
	$(FLOW_STAGE) cts $(FLOW_RESULTS)/4_cts.odb \
	  $(FLOW_STAMPS)/detail-place.sha $(FLOW_LAYOUT) flow/cts_pre.tcl flow/cts_post.tcl -- \
	  '$(ORFS) do-4_1_cts do-4_cts'

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

flow-global-route: flow-cts
	$(FLOW_STAGE) global-route $(FLOW_RESULTS)/5_1_grt.odb \
	  $(FLOW_STAMPS)/cts.sha $(FLOW_LAYOUT) flow/grt_post.tcl flow/connect_supplies.tcl -- \
	  '$(ORFS) do-5_1_grt'

flow-detail-route: flow-global-route
	$(FLOW_STAGE) detail-route $(FLOW_RESULTS)/5_route.odb \
	  $(FLOW_STAMPS)/global-route.sha $(FLOW_LAYOUT) flow/drt_guard.tcl -- \
	  '$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc'

# ----------------------------------------------------------------------------
# Final database, extraction and GDS
# ----------------------------------------------------------------------------

flow-finish: flow-detail-route
	$(FLOW_STAGE) finish $(FLOW_RESULTS)/6_final.gds \
	  $(FLOW_STAMPS)/detail-route.sha $(FLOW_LAYOUT) flow/final_pre.tcl -- \
	  '$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds'

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

# The round reads the parasitics that sign-off extracts from the finished
# database, so the sign-off command is run on that database alone first.
# The repaired database is a flow variant of its own, finished by the stock
# steps from 5_route.odb on.
FLOW_ECO     := $(FLOW_BUILD)/results/asap7/ctx_cache/eco
ECO_EXTRACT  := build/signoff/base-parasitics
ORFS_ECO      = $(ORFS) FLOW_VARIANT=eco

flow-eco-parasitics: flow-finish
	$(FLOW_STAGE) eco-parasitics $(ECO_EXTRACT)/parasitics/SS.spef \
	  $(FLOW_STAMPS)/finish.sha signoff/ctx_cache.toml signoff/ctx_cache.limits.toml -- \
	  'signoff run signoff/ctx_cache.toml -D variant=base --only parasitics -j $(FLOW_THREADS) --out $(ECO_EXTRACT)'

# One routed ECO round and its cleanup, each routing in an openroad session
# of its own, since a second detailed_route in one session keeps the
# router's state of the first (flow/eco_round.tcl): the round with the
# ECO_ROUTE asked for; after a DRT-1231 stop of its incremental routing the
# same round again with ECO_ROUTE=full; then two cleanup passes
# (flow/eco_cleanup.tcl), which do nothing when no marker is left.
# $(call eco_round_steps,ORFS command,flow variant,ECO_ROUTE,round variables)
ECO_ROUND_FILES := flow/eco_round.tcl flow/eco_cleanup.tcl flow/eco_markers.tcl flow/drt_guard.tcl flow/read_slvt.tcl flow/clock_vt.tcl \
                   flow/eco_lumped.tcl flow/eco_spef_merge.py
eco_round_steps = { { $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_ROUTE=$(3) $(4) \
	  || { grep -q DRT-1231 $(FLOW_BUILD)/logs/asap7/ctx_cache/$(2)/5_4_eco.log \
	       && $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_4_eco_full ECO_ROUTE=full $(4); }; } \
	  && $(1) $(ECO_FINISH_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco_cleanup.tcl RUN_LOG_NAME_STEM=5_4_cleanup_1 ECO_CLEANUP_PASS=1 \
	  && $(1) $(ECO_FINISH_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco_cleanup.tcl RUN_LOG_NAME_STEM=5_4_cleanup_2 ECO_CLEANUP_PASS=2; }

# Incremental rounds (fix and kit). A DRT-1231 stop names a pin of an
# untouched net, which has wires but no guides. As `signoff help closing`
# advises, the round is run again in a new session with every net of that
# pin's instance added to the nets it reroutes (flow/eco_retry_nets.py,
# through the router report that the round reads). After two such retries
# the round routes in full. The kit and spare rounds use them.
# $(call eco_incremental_steps,ORFS command,flow variant,router report,round variables)
ECO_RETRY_FILES := flow/eco_retry_nets.py
eco_log     = $(FLOW_BUILD)/logs/asap7/ctx_cache/$(1)
eco_results = $(FLOW_BUILD)/results/asap7/ctx_cache/$(1)
eco_retry   = grep -q DRT-1231 $(call eco_log,$(1))/$(2).log \
	      && openroad -python -exit -no_init flow/eco_retry_nets.py $(call eco_results,$(1))/eco_in.odb \
	           $(3) $(call eco_results,$(1))/eco_$(4).rpt $(foreach log,$(5),$(call eco_log,$(1))/$(log).log)
eco_incremental_steps = { rm -f $(call eco_log,$(2))/5_4_eco_retry*.log $(call eco_log,$(2))/5_4_eco_full.log \
	  && { $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_ROUTE=incremental ECO_DRC_REPORT=$(strip $(3)) $(4) \
	  || { $(call eco_retry,$(2),5_4_eco,$(3),retry1,5_4_eco) \
	       && $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_4_eco_retry1 ECO_ROUTE=incremental \
	            ECO_DRC_REPORT=$(call eco_results,$(2))/eco_retry1.rpt $(4); } \
	  || { $(call eco_retry,$(2),5_4_eco_retry1,$(3),retry2,5_4_eco 5_4_eco_retry1) \
	       && $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_4_eco_retry2 ECO_ROUTE=incremental \
	            ECO_DRC_REPORT=$(call eco_results,$(2))/eco_retry2.rpt $(4); } \
	  || { grep -q DRT-1231 $(call eco_log,$(2))/5_4_eco_retry2.log \
	       && $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_4_eco_full ECO_ROUTE=full ECO_DRC_REPORT=$(strip $(3)) $(4); }; } \
	  && $(1) $(ECO_FINISH_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco_cleanup.tcl RUN_LOG_NAME_STEM=5_4_cleanup_1 ECO_CLEANUP_PASS=1 \
	  && $(1) $(ECO_FINISH_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco_cleanup.tcl RUN_LOG_NAME_STEM=5_4_cleanup_2 ECO_CLEANUP_PASS=2; }

# The closure round reroutes every net on its guides: pass-3's incremental
# round (17,359 nets for 5,163 touched) stopped twice on DRT-1231 in the
# router's third iteration, each restart costing about 30 minutes.
ECO_ROUTE := full

# The closure round repairs hold to 12 ps, not to the layout's 5 ps. Run
# lay-3's round repaired to 5 ps at FF, and after its full routing the fix
# round read -1.3 ps on sign-off's parasitics of the round's database, a
# loss of 6.3 ps; run eco-2's fix round lost 8.9 ps (5 ps to -3.9 ps) on a
# scan link whose capture clock net was rerouted. 12 ps covers the larger
# loss with 3 ps to spare, so that the round's database can pass sign-off
# without the fix round's second full routing (about two hours).
CLOSURE_HOLD_MARGIN := 12

# The incremental rounds on finished databases (kit and spare) repair hold
# to 8 ps and slew and capacitance with a 10% margin: a round at 10 ps with
# the flow's 20% slew margin made 1,815 cells and 17,021 nets to reroute in
# run eco-2, and its incremental routing stopped on DRT-1231.
ROUND_HOLD_MARGIN := 8
ROUND_SLEW_MARGIN := 10

# The round's database is renamed 5_4_eco.odb, so that the margin step
# always starts from it and writes the 5_route.odb that the finishing steps
# read.
flow-eco: flow-eco-parasitics
	$(FLOW_STAGE) eco $(FLOW_ECO)/5_4_eco.odb \
	  $(FLOW_STAMPS)/eco-parasitics.sha $(FLOW_LAYOUT) $(ECO_ROUND_FILES) -- \
	  'mkdir -p $(FLOW_ECO) \
	   && cp $(FLOW_RESULTS)/6_final.odb $(FLOW_ECO)/eco_in.odb \
	   && cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_ECO)/eco_in.sdc \
	   && $(call eco_round_steps,$(ORFS_ECO),eco,$(ECO_ROUTE),\
	        HOLD_SLACK_MARGIN=$(CLOSURE_HOLD_MARGIN) ECO_SPEF="slow $(CURDIR)/$(ECO_EXTRACT)/parasitics/SS.spef fast $(CURDIR)/$(ECO_EXTRACT)/parasitics/FF.spef") \
	   && mv $(FLOW_ECO)/5_route.odb $(FLOW_ECO)/5_4_eco.odb \
	   && mv $(FLOW_ECO)/5_route.sdc $(FLOW_ECO)/5_4_eco.sdc'

# The round loads LVT and RVT only, because SLVT Liberty read ahead of a
# database without the SL LEF stays dont-use (ORD-2056); flow/read_slvt.tcl
# reads the SL LEF and then the SLVT Liberty into it. The stages after it
# load a database that holds the SL LEF, so they read all three.
ECO_FINISH_VT := ASAP7_USE_VT="LVT RVT SLVT"

# Vt swaps for the kit update's setup margin. The round's database is
# extracted twice, with the kit update's raised rules for slow and the stock
# rules for fast, each by scripts/cap_whatif.tcl in a session of its own,
# because extract_parasitics must not run where the database is saved.
# The what-if check fails on the round's setup, so only a missing SPEF
# stops the stage there.
ECO_MARGIN_DIR  := $(FLOW_BUILD)/margin
ECO_MARGIN_RC    = FLOW_HOME=$(FLOW_HOME) WHATIF_DB=$(FLOW_ECO)/5_4_eco.odb \
                   openroad -exit -no_init -threads $(FLOW_THREADS) scripts/cap_whatif.tcl

flow-eco-margin: flow-eco kit-update
	$(FLOW_STAGE) eco-margin $(FLOW_ECO)/5_route.odb \
	  $(FLOW_STAMPS)/eco.sha $(FLOW_LAYOUT) flow/eco_margin.tcl flow/read_slvt.tcl \
	  scripts/cap_whatif.tcl flow/eco_margin_apply.py $(KIT_DIR)/dont_use.tcl $(KIT_DIR)/rcx_patterns_kit.rules -- \
	  'rm -rf $(ECO_MARGIN_DIR) && mkdir -p $(ECO_MARGIN_DIR) \
	   && { WHATIF_CORNER=SS WHATIF_SPEF=$(ECO_MARGIN_DIR)/raised.spef \
	          $(ECO_MARGIN_RC) > $(ECO_MARGIN_DIR)/SS_before.log || test -s $(ECO_MARGIN_DIR)/raised.spef; } \
	   && { WHATIF_CORNER=FF WHATIF_SPEF=$(ECO_MARGIN_DIR)/stock.spef \
	          WHATIF_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	          $(ECO_MARGIN_RC) > $(ECO_MARGIN_DIR)/FF_stock.log || test -s $(ECO_MARGIN_DIR)/stock.spef; } \
	   && $(ORFS_ECO) $(ECO_FINISH_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco_margin.tcl RUN_LOG_NAME_STEM=5_5_margin \
	        MARGIN_IN=5_4_eco KIT_DIR=$(CURDIR)/$(KIT_DIR) \
	        MARGIN_SPEF_SLOW=$(ECO_MARGIN_DIR)/raised.spef MARGIN_SPEF_FAST=$(ECO_MARGIN_DIR)/stock.spef \
	   && openroad -python -exit -no_init flow/eco_margin_apply.py $(FLOW_ECO)/5_4_eco.odb \
	        $(FLOW_ECO)/5_5_margin.odb $(FLOW_ECO)/5_route.odb'

# Drivers of the pins that the raised RC takes over the slew limit less 5%
# get a faster Vt of the same footprint (flow/eco_slew.tcl), on the margin
# step's two extractions (raised rules at slow, stock rules at fast), which
# the swaps leave valid, since no wire moves. Run lay-4's pre-update
# database had four pins over the limit at SS, which the step was not run
# on. It works in flow variant ecos on a copy of the margin step's
# database, and copies that database unchanged when nothing is swapped.
FLOW_ECOS := $(FLOW_BUILD)/results/asap7/ctx_cache/ecos
ORFS_ECOS  = $(ORFS) FLOW_VARIANT=ecos

flow-eco-slew: flow-eco-margin kit-update
	$(FLOW_STAGE) eco-slew $(FLOW_ECOS)/5_route.odb \
	  $(FLOW_STAMPS)/eco-margin.sha flow/eco_slew.tcl flow/read_slvt.tcl flow/eco_margin_apply.py \
	  $(KIT_DIR)/dont_use.tcl -- \
	  'rm -rf $(FLOW_ECOS) && mkdir -p $(FLOW_ECOS) \
	   && cp $(FLOW_ECO)/5_route.odb $(FLOW_ECOS)/5_5_margin.odb \
	   && cp $(FLOW_ECO)/5_route.sdc $(FLOW_ECOS)/5_5_margin.sdc \
	   && cp $(FLOW_ECO)/5_route.sdc $(FLOW_ECOS)/5_route.sdc \
	   && $(ORFS_ECOS) $(ECO_FINISH_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=5_6_slew \
	        SLEW_IN=5_5_margin KIT_DIR=$(CURDIR)/$(KIT_DIR) \
	        SLEW_SPEF=$(ECO_MARGIN_DIR)/raised.spef SLEW_SPEF_FAST=$(ECO_MARGIN_DIR)/stock.spef \
	   && if test -s $(FLOW_ECOS)/5_6_slew.odb; then \
	        openroad -python -exit -no_init flow/eco_margin_apply.py $(FLOW_ECOS)/5_5_margin.odb \
	          $(FLOW_ECOS)/5_6_slew.odb $(FLOW_ECOS)/5_route.odb; \
	      else cp $(FLOW_ECOS)/5_5_margin.odb $(FLOW_ECOS)/5_route.odb; fi'

# ----------------------------------------------------------------------------
# Pre-update final database
# ----------------------------------------------------------------------------

# The finishing steps run in flow variant ecos, and their results are
# copied to the pre folder: the pre-update final database, which sign-off,
# the own checks, the views and the kit round read. The closure round
# repairs hold to CLOSURE_HOLD_MARGIN and slew with its own design repair
# after the hold repair, so no second round follows it. The fix round that
# followed it up to run lay-4 (flow variant fix, flow/fix_round.mk) is not
# part of the build.
FLOW_PRE := $(FLOW_BUILD)/results/asap7/ctx_cache/pre

flow-pre-finish: flow-eco-slew
	$(FLOW_STAGE) pre-finish $(FLOW_PRE)/6_final.gds \
	  $(FLOW_STAMPS)/eco-slew.sha $(FLOW_LAYOUT) flow/final_pre.tcl -- \
	  'rm -rf $(FLOW_PRE) && mkdir -p $(FLOW_PRE) \
	   && $(ORFS_ECOS) $(ECO_FINISH_VT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	   && cp $(FLOW_ECOS)/6_* $(FLOW_PRE)/'

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

FLOW_ENV := FLOW_HOME=$(FLOW_HOME) BLOCK_ROOT=$(CURDIR)

flow-check-global: flow-global-place
	$(FLOW_ENV) FLOW_DB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_MODE=func \
	  FLOW_SDC=constraints/ctx_cache_func.sdc $(FLOW_TCL) flow/check_flow.tcl
	$(FLOW_ENV) FLOW_DB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_MODE=shift \
	  FLOW_SDC=constraints/ctx_cache_shift.sdc $(FLOW_TCL) flow/check_flow.tcl
	$(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.odb \
	  $(FLOW_RESULTS)/1_synth.odb flow/config.mk

flow-check-detail: flow-detail-place
	$(FLOW_ENV) FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_MODE=func \
	  FLOW_SDC=constraints/ctx_cache_func.sdc $(FLOW_TCL) flow/check_flow.tcl
	$(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb \
	  $(FLOW_RESULTS)/1_synth.odb flow/config.mk
	$(FLOW_ENV) FLOW_DB=$(FLOW_RESULTS)/3_place.odb \
	  FLOW_REPORT=$(FLOW_REPORTS)/3_place_timing_ss.rpt $(FLOW_TCL) flow/report_place.tcl

ci-flow: flow-check-global

place: flow-check-detail

final: flow-pre-finish
