# ============================================================================
# eco.mk    Kit-update ECO: kit files, comparison and planted cases
# ============================================================================

KIT_DIR    := build/kit
KIT_FILES  := $(KIT_DIR)/banned.txt $(KIT_DIR)/dont_use.tcl $(KIT_DIR)/replacements.tcl \
              $(KIT_DIR)/layer_rc.tcl $(KIT_DIR)/rcx_patterns_kit.rules
KIT_CONFIG := signoff/ctx_cache_eco.toml
KIT_DB      = $(FLOW_BUILD)/results/asap7/ctx_cache/kit/6_final.odb
KIT_BEFORE  = $(FINAL_DB)

.PHONY: kit-update eco-compare signoff-eco check-cases-kit check-cases-margin

# ----------------------------------------------------------------------------
# Kit files, derived from the installed kit
# ----------------------------------------------------------------------------

$(KIT_FILES) &: scripts/kit_update.py
	python3 scripts/kit_update.py --out $(KIT_DIR)

kit-update: $(KIT_FILES)

# ----------------------------------------------------------------------------
# ECO round on the pre-update database
# ----------------------------------------------------------------------------

# The round is the closure's routed round, run as flow variant kit with the
# kit's RC for estimates and extraction, the banned masters replaced by
# eco/kit_edits.tcl, and sign-off's parasitics of the pre-update database
# extracted with the raised rules. The flow's load step reads the layer RC
# from LAYER_PARASITICS_FILE and never from SET_RC_TCL.
FLOW_KIT    := $(FLOW_BUILD)/results/asap7/ctx_cache/kit
KIT_EXTRACT := build/signoff/kit-parasitics
ORFS_KIT     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
               NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=kit \
               DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
               LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/layer_rc.tcl \
               RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns_kit.rules

# The round starts from a database with SLVT clock cells, so like the margin
# round it loads all three Vt flavours with the database.
KIT_FINISH_VT := $(ECO_FINISH_VT)

.PHONY: eco flow-kit-parasitics flow-kit flow-kit-finish

flow-kit-parasitics: flow-pre-finish kit-update
	$(FLOW_STAGE) kit-parasitics $(KIT_EXTRACT)/parasitics/SS.spef \
	  $(FLOW_STAMPS)/pre-finish.sha $(KIT_FILES) $(KIT_CONFIG) signoff/ctx_cache.limits.toml -- \
	  'signoff run $(KIT_CONFIG) -D database=pre --only parasitics -j $(FLOW_THREADS) --out $(KIT_EXTRACT)'

# The kit round reroutes only what it touches. A stop on DRT-1231 retries it
# with the stopping pins' nets added (flow/flow.mk, eco_incremental_steps).
flow-kit: flow-kit-parasitics
	$(FLOW_STAGE) kit $(FLOW_KIT)/5_route.odb \
	  $(FLOW_STAMPS)/kit-parasitics.sha $(FLOW_LAYOUT) $(ECO_ROUND_FILES) $(ECO_RETRY_FILES) \
	  eco/kit_edits.tcl eco/kit_repair.tcl -- \
	  'mkdir -p $(FLOW_KIT) \
	   && cp $(FLOW_PRE)/6_final.odb $(FLOW_KIT)/eco_in.odb \
	   && cp $(FLOW_PRE)/6_final.sdc $(FLOW_KIT)/eco_in.sdc \
	   && $(call eco_incremental_steps,$(ORFS_KIT) $(KIT_FINISH_VT),kit,\
	        $(FLOW_BUILD)/reports/asap7/ctx_cache/eco/5_route_drc.rpt,\
	        HOLD_SLACK_MARGIN=$(ROUND_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ROUND_SLEW_MARGIN) \
	        ECO_EDITS_TCL=$(CURDIR)/eco/kit_edits.tcl KIT_DIR=$(CURDIR)/$(KIT_DIR) \
	        ECO_SPEF="slow $(CURDIR)/$(KIT_EXTRACT)/parasitics/SS.spef fast $(CURDIR)/$(KIT_EXTRACT)/parasitics/FF.spef")'

# Markers that both cleanup passes left at a cell that the round added are
# cleared by moving that cell (flow/eco_move.tcl) and running the cleanup's
# passes again. The step works in flow variant kitm on a copy of the round's
# database and report, and does nothing when the round left no marker.
FLOW_KITM   := $(FLOW_BUILD)/results/asap7/ctx_cache/kitm
KIT_REPORTS := $(FLOW_BUILD)/reports/asap7/ctx_cache/kit
KITM_REPORTS := $(FLOW_BUILD)/reports/asap7/ctx_cache/kitm
ORFS_KITM    = $(subst FLOW_VARIANT=kit,FLOW_VARIANT=kitm,$(ORFS_KIT)) $(KIT_FINISH_VT)

.PHONY: flow-kit-move

flow-kit-move: flow-kit
	$(FLOW_STAGE) kit-move $(FLOW_KITM)/5_route.odb \
	  $(FLOW_STAMPS)/kit.sha flow/eco_move.tcl flow/eco_markers.tcl flow/eco_cleanup.tcl flow/drt_guard.tcl -- \
	  'rm -rf $(FLOW_KITM) $(KITM_REPORTS) && mkdir -p $(FLOW_KITM) $(KITM_REPORTS) \
	   && cp $(FLOW_KIT)/5_route.odb $(FLOW_KIT)/5_route.sdc $(FLOW_KITM)/ \
	   && cp $(KIT_REPORTS)/5_route_drc.rpt $(KITM_REPORTS)/ \
	   && $(ORFS_KITM) run RUN_SCRIPT=$(CURDIR)/flow/eco_move.tcl RUN_LOG_NAME_STEM=5_5_move \
	        ECO_MOVE_BEFORE=$(FLOW_PRE)/6_final.odb \
	   && $(ORFS_KITM) run RUN_SCRIPT=$(CURDIR)/flow/eco_cleanup.tcl RUN_LOG_NAME_STEM=5_5_cleanup_1 ECO_CLEANUP_PASS=1 \
	   && $(ORFS_KITM) run RUN_SCRIPT=$(CURDIR)/flow/eco_cleanup.tcl RUN_LOG_NAME_STEM=5_5_cleanup_2 ECO_CLEANUP_PASS=2'

# Cell pins that the kit update's raised RC still takes over the slew limit
# get their drivers swapped to a faster Vt of the same footprint
# (flow/eco_slew.tcl), on the parasitics that scripts/cap_whatif.tcl
# extracts from the moved database with the raised rules. No wire moves:
# the swaps are carried onto the routed database by flow/eco_margin_apply.py,
# or the database is copied unchanged when nothing was swapped. The step
# works in flow variant kits.
FLOW_KITS    := $(FLOW_BUILD)/results/asap7/ctx_cache/kits
KIT_SLEW_DIR := $(FLOW_BUILD)/kit-slew
ORFS_KITS     = $(subst FLOW_VARIANT=kit,FLOW_VARIANT=kits,$(ORFS_KIT)) $(KIT_FINISH_VT)

.PHONY: flow-kit-slew

flow-kit-slew: flow-kit-move
	$(FLOW_STAGE) kit-slew $(FLOW_KITS)/5_route.odb \
	  $(FLOW_STAMPS)/kit-move.sha flow/eco_slew.tcl flow/read_slvt.tcl scripts/cap_whatif.tcl \
	  flow/eco_margin_apply.py $(KIT_DIR)/dont_use.tcl $(KIT_DIR)/rcx_patterns_kit.rules -- \
	  'rm -rf $(FLOW_KITS) $(KIT_SLEW_DIR) && mkdir -p $(FLOW_KITS) $(KIT_SLEW_DIR) \
	   && cp $(FLOW_KITM)/5_route.odb $(FLOW_KITS)/5_5_moved.odb \
	   && cp $(FLOW_KITM)/5_route.sdc $(FLOW_KITS)/5_5_moved.sdc \
	   && cp $(FLOW_KITM)/5_route.sdc $(FLOW_KITS)/5_route.sdc \
	   && { WHATIF_DB=$(FLOW_KITS)/5_5_moved.odb WHATIF_CORNER=SS WHATIF_SPEF=$(KIT_SLEW_DIR)/raised.spef \
	          FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(FLOW_THREADS) scripts/cap_whatif.tcl \
	          > $(KIT_SLEW_DIR)/SS_before.log || test -s $(KIT_SLEW_DIR)/raised.spef; } \
	   && $(ORFS_KITS) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=5_6_slew \
	        SLEW_IN=5_5_moved KIT_DIR=$(CURDIR)/$(KIT_DIR) SLEW_SPEF=$(KIT_SLEW_DIR)/raised.spef \
	   && if test -s $(FLOW_KITS)/5_6_slew.odb; then \
	        openroad -python -exit -no_init flow/eco_margin_apply.py $(FLOW_KITS)/5_5_moved.odb \
	          $(FLOW_KITS)/5_6_slew.odb $(FLOW_KITS)/5_route.odb; \
	      else cp $(FLOW_KITS)/5_5_moved.odb $(FLOW_KITS)/5_route.odb; fi'

# The finishing steps run in flow variant kits and their results are copied
# to the kit folder, where sign-off, the comparison and the views read them.
flow-kit-finish: flow-kit-slew
	$(FLOW_STAGE) kit-finish $(FLOW_KIT)/6_final.gds \
	  $(FLOW_STAMPS)/kit-slew.sha $(FLOW_LAYOUT) flow/final_pre.tcl -- \
	  'rm -f $(FLOW_KIT)/6_* \
	   && $(ORFS_KITS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	   && cp $(FLOW_KITS)/6_* $(FLOW_KIT)/'

eco: flow-kit-finish

# ----------------------------------------------------------------------------
# ECO database against the pre-update one
# ----------------------------------------------------------------------------

eco-compare: eco
	openroad -python -exit -no_init scripts/eco_compare.py $(KIT_BEFORE) $(KIT_DB) \
	  --banned $(KIT_DIR)/banned.txt --out build/eco/eco_changes.rst

signoff-eco: eco
	status=0; \
	signoff run $(KIT_CONFIG) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory eco-compare || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Planted cases of the kit-update checks
# ----------------------------------------------------------------------------

# The slew step's report reading (flow/eco_slew.tcl) runs on planted
# reports: one of OpenSTA's own must give its six misses, and one with a line
# that the step does not know and an empty one must stop it with its error.
check-cases-kit: ci-flow
	mkdir -p $(CASES)
	python3 scripts/kit_update.py --out $(CASES)/kit
	! python3 scripts/kit_update.py --platform tests/cases/kit_update_no_aoi --out $(CASES)/kit_no_aoi
	openroad -python -exit -no_init tests/cases/kit_planted.py macro $(GP_DB) $(CASES)/kit_macro.odb
	! openroad -python -exit -no_init scripts/eco_compare.py $(GP_DB) $(CASES)/kit_macro.odb \
	  --banned $(CASES)/kit/banned.txt --out $(CASES)/kit_macro.rst
	SLEW_REPORT=tests/cases/eco_slew_report.rpt SLEW_EXPECT=6 \
	  openroad -exit -no_init tests/cases/eco_slew_guards.tcl
	for planted in unparsed empty; do \
	  ! SLEW_REPORT=tests/cases/eco_slew_$$planted.rpt SLEW_EXPECT=6 \
	    openroad -exit -no_init tests/cases/eco_slew_guards.tcl > $(CASES)/eco_slew_$$planted.log 2>&1 || exit 1; \
	done
	grep -q 'slew: unparsed report line: Warning: u3/A' $(CASES)/eco_slew_unparsed.log
	grep -q 'slew: no text caught from report_check_types' $(CASES)/eco_slew_empty.log

# Extraction needs a routed database, so the what-if's planted case runs on
# the final one, outside CI. It shares the margin check's SPEF.
check-cases-margin: kit-update
	mkdir -p $(CASES)
	! WHATIF_DB=$(FINAL_DB) WHATIF_CORNER=SS WHATIF_SPEF=$(OWN)/margin/raised.spef \
	  WHATIF_SDC=tests/cases/cap_whatif_tight.sdc \
	  openroad -exit -no_init -threads 3 scripts/cap_whatif.tcl > $(CASES)/cap_whatif.log
	grep -q "^FAIL  setup" $(CASES)/cap_whatif.log
