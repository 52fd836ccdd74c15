# ============================================================================
# spare.mk    Spare-cell clusters in the tape-out database
# ============================================================================

# The spare database is built from the signed-off kit-update database in
# two routed rounds: the spare round places the clusters of eco/spare_plan.py
# (flow variant sparer), and a fix round on sign-off's parasitics of its
# result repairs what the rerouted clock and scan nets cost (flow variant
# sparefix). The spare flops are then marked dont_touch like the other
# spares, and the finished results are copied to flow variant spare, where
# sign-off, the comparison and the metal-only ECO read them. The 1.0 stages
# and their files are not touched.
FLOW_SPARER      := $(FLOW_BUILD)/results/asap7/ctx_cache/sparer
FLOW_SPAREFIX    := $(FLOW_BUILD)/results/asap7/ctx_cache/sparefix
FLOW_SPARE       := $(FLOW_BUILD)/results/asap7/ctx_cache/spare
SPARE_DIR        := $(FLOW_BUILD)/spare
SPARE_PLAN       := $(SPARE_DIR)/spare_plan.tsv
SPARE_EXTRACT    := build/signoff/spare-parasitics
SPAREFIX_EXTRACT := build/signoff/sparefix-parasitics
SPARE_CONFIG     := signoff/ctx_cache_spare.toml
SPARE_DB          = $(FLOW_SPARE)/6_final.odb

# The rounds keep the kit update's RC and banned masters. They repair setup,
# slew and capacitance only below the limits, so that no existing cell is
# resized and moved for margin, and hold to ROUND_HOLD_MARGIN (8 ps). The
# tape-out database has +1.4 ps of setup at SS with the raised RC and three
# pins at 0.304 to 0.308 ns against 0.32 ns; with the rounds' 10% slew
# margin the first spare round resized wire56749 from HB1xp67 to BUFx2 and
# moved it by one site.
ORFS_SPARER   = $(subst FLOW_VARIANT=kit,FLOW_VARIANT=sparer,$(ORFS_KIT)) $(KIT_FINISH_VT)
ORFS_SPAREFIX = $(subst FLOW_VARIANT=kit,FLOW_VARIANT=sparefix,$(ORFS_KIT)) $(KIT_FINISH_VT)
SPARE_ROUND   = SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=$(ROUND_HOLD_MARGIN) ECO_SLEW_MARGIN=0 \
                KIT_DIR=$(CURDIR)/$(KIT_DIR)

.PHONY: check-cases-spare spare flow-spare-plan flow-spare-parasitics flow-spare-round flow-spare-round-finish \
        flow-sparefix-parasitics flow-sparefix flow-spare-finish spare-compare signoff-spare \
        own-checks-spare

# ----------------------------------------------------------------------------
# Plan and sign-off parasitics of the tape-out database
# ----------------------------------------------------------------------------

# The spare flops and their chain neighbours go into the sign-off
# configuration by name, so the plan stops when they differ from the
# committed list.
flow-spare-plan: eco
	$(FLOW_STAGE) spare-plan $(SPARE_PLAN) \
	  $(FLOW_STAMPS)/kit-finish.sha eco/spare_plan.py signoff/ctx_cache_spare_frozen.toml -- \
	  'mkdir -p $(SPARE_DIR) \
	   && openroad -python -exit -no_init eco/spare_plan.py $(KIT_DB) $(SPARE_PLAN) \
	        --frozen $(SPARE_DIR)/ctx_cache_spare_frozen.toml \
	   && diff $(SPARE_DIR)/ctx_cache_spare_frozen.toml signoff/ctx_cache_spare_frozen.toml'

flow-spare-parasitics: eco
	$(FLOW_STAGE) spare-parasitics $(SPARE_EXTRACT)/parasitics/SS.spef \
	  $(FLOW_STAMPS)/kit-finish.sha $(KIT_CONFIG) signoff/ctx_cache.limits.toml -- \
	  'signoff run $(KIT_CONFIG) --only parasitics -j $(FLOW_THREADS) --out $(SPARE_EXTRACT)'

# ----------------------------------------------------------------------------
# Spare round
# ----------------------------------------------------------------------------

# The clusters go in through the round's edit hook (eco/spare_edits.tcl),
# after its reference state is taken, so that only the spares and what the
# repairs add are legalized. The kit round's final router report is empty.
flow-spare-round: flow-spare-plan flow-spare-parasitics
	$(FLOW_STAGE) spare-round $(FLOW_SPARER)/5_route.odb \
	  $(FLOW_STAMPS)/spare-plan.sha $(FLOW_STAMPS)/spare-parasitics.sha $(FLOW_LAYOUT) \
	  $(ECO_ROUND_FILES) $(ECO_RETRY_FILES) eco/spare_edits.tcl $(KIT_DIR)/dont_use.tcl -- \
	  'mkdir -p $(FLOW_SPARER) \
	   && cp $(KIT_DB) $(FLOW_SPARER)/eco_in.odb \
	   && cp $(FLOW_KIT)/6_final.sdc $(FLOW_SPARER)/eco_in.sdc \
	   && $(call eco_incremental_steps,$(ORFS_SPARER),sparer,\
	        $(KITM_REPORTS)/5_route_drc.rpt,\
	        $(SPARE_ROUND) ECO_EDITS_TCL=$(CURDIR)/eco/spare_edits.tcl SPARE_PLAN=$(SPARE_PLAN) \
	        ECO_SPEF="slow $(CURDIR)/$(SPARE_EXTRACT)/parasitics/SS.spef fast $(CURDIR)/$(SPARE_EXTRACT)/parasitics/FF.spef")'

flow-spare-round-finish: flow-spare-round
	$(FLOW_STAGE) spare-round-finish $(FLOW_SPARER)/6_final.gds \
	  $(FLOW_STAMPS)/spare-round.sha $(FLOW_LAYOUT) flow/final_pre.tcl -- \
	  '$(ORFS_SPARER) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds'

# ----------------------------------------------------------------------------
# Fix round on the spare round's sign-off parasitics
# ----------------------------------------------------------------------------

flow-sparefix-parasitics: flow-spare-round-finish
	$(FLOW_STAGE) sparefix-parasitics $(SPAREFIX_EXTRACT)/parasitics/SS.spef \
	  $(FLOW_STAMPS)/spare-round-finish.sha $(SPARE_CONFIG) signoff/ctx_cache.limits.toml -- \
	  'signoff run $(SPARE_CONFIG) -D database=sparer --only parasitics -j $(FLOW_THREADS) --out $(SPAREFIX_EXTRACT)'

flow-sparefix: flow-sparefix-parasitics
	$(FLOW_STAGE) sparefix $(FLOW_SPAREFIX)/5_route.odb \
	  $(FLOW_STAMPS)/sparefix-parasitics.sha $(FLOW_LAYOUT) $(ECO_ROUND_FILES) $(ECO_RETRY_FILES) \
	  eco/kit_dont_use.tcl $(KIT_DIR)/dont_use.tcl -- \
	  'mkdir -p $(FLOW_SPAREFIX) \
	   && cp $(FLOW_SPARER)/6_final.odb $(FLOW_SPAREFIX)/eco_in.odb \
	   && cp $(FLOW_SPARER)/6_final.sdc $(FLOW_SPAREFIX)/eco_in.sdc \
	   && $(call eco_incremental_steps,$(ORFS_SPAREFIX),sparefix,\
	        $(FLOW_BUILD)/reports/asap7/ctx_cache/sparer/5_route_drc.rpt,\
	        $(SPARE_ROUND) ECO_EDITS_TCL=$(CURDIR)/eco/kit_dont_use.tcl \
	        ECO_SPEF="slow $(CURDIR)/$(SPAREFIX_EXTRACT)/parasitics/SS.spef fast $(CURDIR)/$(SPAREFIX_EXTRACT)/parasitics/FF.spef")'

flow-spare-finish: flow-sparefix
	$(FLOW_STAGE) spare-finish $(FLOW_SPARE)/6_final.gds \
	  $(FLOW_STAMPS)/sparefix.sha $(FLOW_LAYOUT) flow/final_pre.tcl eco/spare_mark.py -- \
	  'rm -rf $(FLOW_SPARE) && mkdir -p $(FLOW_SPARE) \
	   && openroad -python -exit -no_init eco/spare_mark.py $(FLOW_SPAREFIX)/5_route.odb $(FLOW_SPARER)/spare_flops.txt \
	   && $(ORFS_SPAREFIX) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	   && cp $(FLOW_SPAREFIX)/6_* $(FLOW_SPARER)/spare_flops.txt $(FLOW_SPARER)/spare_rewired.txt $(FLOW_SPARE)/'

spare: flow-spare-finish

# ----------------------------------------------------------------------------
# Sign-off and own checks of the spare database
# ----------------------------------------------------------------------------

# The own clock script and FF hold are read here before the spare database
# becomes the start of the metal-only ECO.
own-checks-spare: spare
	status=0; \
	$(MAKE) --no-print-directory -k own-scan own-reset own-clock own-cells \
	  FINAL_DB=$(SPARE_DB) SIGNOFF_OUT=build/signoff/ctx_cache_spare OWN=build/own/spare || status=1; \
	$(MAKE) --no-print-directory spare-compare || status=1; \
	exit $$status

spare-compare: spare
	openroad -python -exit -no_init scripts/eco_compare.py $(KIT_DB) $(SPARE_DB) \
	  --banned $(KIT_DIR)/banned.txt --out build/eco/spare_changes.rst

signoff-spare: spare
	status=0; \
	signoff run $(SPARE_CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks-spare || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Planted cases of the spare hook
# ----------------------------------------------------------------------------

check-cases-spare: ci-flow kit-update
	mkdir -p $(CASES)/spare
	CASE_DB=$(GP_DB) SPARE_PLAN=tests/cases/spare_plan_one.tsv SPARE_EXPECT=3 KIT_DIR=$(KIT_DIR) \
	  RESULTS_DIR=$(CASES)/spare openroad -exit -no_init tests/cases/spare_edits.tcl
	! CASE_DB=$(GP_DB) SPARE_PLAN=tests/cases/spare_plan_banned.tsv SPARE_EXPECT=2 KIT_DIR=$(KIT_DIR) \
	  RESULTS_DIR=$(CASES)/spare openroad -exit -no_init tests/cases/spare_edits.tcl
	! CASE_DB=$(GP_DB) SPARE_PLAN=tests/cases/spare_plan_scan.tsv SPARE_EXPECT=2 KIT_DIR=$(KIT_DIR) \
	  RESULTS_DIR=$(CASES)/spare openroad -exit -no_init tests/cases/spare_edits.tcl
