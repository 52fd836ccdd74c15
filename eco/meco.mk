# ============================================================================
# meco.mk    Metal-only ECO: register diff, comparison, planted cases
# ============================================================================

MECO_CASES      := $(CASES)/meco
MECO_GOLD       ?= $(FLOW_RESULTS)/1_2_yosys.v
MECO_DIFF_DB    ?= $(KIT_DB)
MECO_COMPARE_DB ?= $(SPARE_DB)

.PHONY: check-meco-diff check-meco-compare check-meco-timing

# ----------------------------------------------------------------------------
# Register diff
# ----------------------------------------------------------------------------

# A NAND2 made an AND2 must change exactly its one register, and a flop
# clocked from logic must leave its register undecided and fail the run.
check-meco-diff:
	mkdir -p $(MECO_CASES)
	python3 tests/cases/meco_planted.py gate $(MECO_GOLD) $(MECO_CASES)/gate.v $(MECO_CASES)/gate_expected.tsv
	python3 eco/meco_diff.py $(MECO_CASES)/gate.v $(MECO_DIFF_DB) --work $(MECO_CASES)/gate \
	  --out $(MECO_CASES)/gate.rst --list $(MECO_CASES)/gate.tsv
	awk '$$1 != "spare"' $(MECO_CASES)/gate.tsv | diff $(MECO_CASES)/gate_expected.tsv -
	python3 tests/cases/meco_planted.py clock $(MECO_GOLD) $(MECO_CASES)/clock.v $(MECO_CASES)/clock_expected.tsv
	rm -f $(MECO_CASES)/clock.tsv
	status=0; python3 eco/meco_diff.py $(MECO_CASES)/clock.v $(MECO_DIFF_DB) --work $(MECO_CASES)/clock \
	  --list $(MECO_CASES)/clock.tsv || status=$$?; test $$status -eq 1
	awk '$$1 != "spare"' $(MECO_CASES)/clock.tsv | diff $(MECO_CASES)/clock_expected.tsv -
	rm -rf $(MECO_CASES)/gate $(MECO_CASES)/clock

# ----------------------------------------------------------------------------
# Metal-only comparison
# ----------------------------------------------------------------------------

# The database compared with itself passes, and so does a spare NAND2 put on
# a new net. A cell moved by one site, a swapped master, a wire on M1 and a
# patch on M1 must each fail on their own check.
check-meco-compare:
	mkdir -p $(MECO_CASES)
	openroad -python -exit -no_init scripts/meco_compare.py $(MECO_COMPARE_DB) $(MECO_COMPARE_DB) \
	  --out $(MECO_CASES)/compare_self.rst > $(MECO_CASES)/compare_self.log
	for fault in move master metal1 patch spare; do \
	  openroad -python -exit -no_init tests/cases/meco_planted_db.py $$fault $(MECO_COMPARE_DB) \
	    $(MECO_CASES)/compare_$$fault.odb; \
	done
	openroad -python -exit -no_init scripts/meco_compare.py $(MECO_COMPARE_DB) $(MECO_CASES)/compare_spare.odb \
	  --out $(MECO_CASES)/compare_spare.rst > $(MECO_CASES)/compare_spare.log
	grep -q '^INFO  spares used: 1 of' $(MECO_CASES)/compare_spare.log
	for fault in move master metal1 patch; do \
	  ! openroad -python -exit -no_init scripts/meco_compare.py $(MECO_COMPARE_DB) $(MECO_CASES)/compare_$$fault.odb \
	    --out $(MECO_CASES)/compare_$$fault.rst > $(MECO_CASES)/compare_$$fault.log || exit 1; \
	  test $$(grep -c '^FAIL' $(MECO_CASES)/compare_$$fault.log) -eq 1 || exit 1; \
	done
	grep -q '^FAIL  cells moved: 1,' $(MECO_CASES)/compare_move.log
	grep -q '^FAIL  cells resized: 1,' $(MECO_CASES)/compare_master.log
	grep -q '^FAIL  wiring below V1 unchanged: 1 shapes changed, first on M1 of net meco_planted_m1' \
	  $(MECO_CASES)/compare_metal1.log
	grep -q '^FAIL  wiring below V1 unchanged: 1 shapes changed, first on M1 of net meco_planted_patch' \
	  $(MECO_CASES)/compare_patch.log
	rm -f $(MECO_CASES)/compare_*.odb

# ----------------------------------------------------------------------------
# Timing estimate of a mapping
# ----------------------------------------------------------------------------

# The stage's mapped database with one INVx1 spare of the patch placed
# 150 um away (tests/cases/meco_planted_timing.py): the estimate must fail
# at SS, on the slew of the patch's new nets and on nothing else. It runs
# on a copy of the map table, since the estimate writes beside it.
check-meco-timing:
	mkdir -p $(MECO_CASES)/timing
	cp $(MECO_DIR)/map.tsv $(MECO_CASES)/timing/map.tsv
	openroad -python -exit -no_init tests/cases/meco_planted_timing.py $(FLOW_MECO)/5_0_mapped.odb \
	  $(MECO_CASES)/timing/map.tsv $(MECO_CASES)/timing/far.odb
	! $(MECO_ESTIMATE) MECO_DB=$(MECO_CASES)/timing/far.odb MECO_TABLE=$(MECO_CASES)/timing/map.tsv \
	  MECO_CORNER=SS MECO_SPEF=$(MECO_EXTRACT)/parasitics/SS.spef \
	  openroad -exit -no_init -threads $(FLOW_THREADS) eco/meco_timing.tcl > $(MECO_CASES)/timing/far_SS.log 2>&1
	grep "^FAIL" $(MECO_CASES)/timing/far_SS.log
	test $$(grep -c '^FAIL' $(MECO_CASES)/timing/far_SS.log) -eq 1
	grep -q '^FAIL  worst slew on the new nets' $(MECO_CASES)/timing/far_SS.log
	rm -f $(MECO_CASES)/timing/far.odb

# ----------------------------------------------------------------------------
# Metal-only ECO on the spare database (flow variant meco)
# ----------------------------------------------------------------------------

# The registers whose next state the revision changes are found by proof
# against the spare database (eco/meco_diff.py). The patch is the revision's
# cone for each added register and, for each changed one, its old D net
# XOR the difference of the two next states over the inputs it provably
# depends on (eco/meco_patch.py), mapped to the spare gate types. The
# patch gates go onto the nearest free spares (eco/meco_map.py), and only
# the nets that this touches are routed again (eco/meco_route.tcl): no
# cell is added, moved or resized, and no repair runs.
FLOW_MECO   := $(FLOW_BUILD)/results/asap7/ctx_cache/meco
MECO_DIR    := $(FLOW_BUILD)/meco
MECO_CONFIG := signoff/ctx_cache_meco.toml
MECO_DB      = $(FLOW_MECO)/6_final.odb
ORFS_MECO    = $(subst FLOW_VARIANT=kit,FLOW_VARIANT=meco,$(ORFS_KIT)) $(KIT_FINISH_VT)

.PHONY: meco flow-meco-diff flow-meco-patch flow-meco-parasitics flow-meco-map flow-meco-route flow-meco-finish

flow-meco-diff: spare flow-rev2-synth
	$(FLOW_STAGE) meco-diff $(MECO_DIR)/diff.tsv \
	  $(FLOW_STAMPS)/spare-finish.sha $(FLOW_STAMPS)/rev2-synth.sha eco/meco_diff.py scripts/gate_netlist.py -- \
	  'rm -rf $(MECO_DIR) && mkdir -p $(MECO_DIR) \
	   && python3 eco/meco_diff.py $(REV2_SYNTH) $(SPARE_DB) --work $(MECO_DIR)/diff \
	        --out $(MECO_DIR)/diff.rst --list $(MECO_DIR)/diff.tsv'

# Python's string hashing is fixed for the patch and the mapping, so that a
# rerun gives the same patch on the same spares.
flow-meco-patch: flow-meco-diff
	$(FLOW_STAGE) meco-patch $(MECO_DIR)/patch/patch_gates.v \
	  $(FLOW_STAMPS)/meco-diff.sha eco/meco_patch.py eco/meco_diff.py scripts/gate_netlist.py -- \
	  'rm -rf $(MECO_DIR)/patch \
	   && PYTHONHASHSEED=0 python3 eco/meco_patch.py $(REV2_SYNTH) $(MECO_DIR)/diff/database/6_final.v $(MECO_DIR)/diff.tsv \
	        --work $(MECO_DIR)/patch'

# Sign-off's parasitics of the spare database, for the patch's timing
# estimate before routing
MECO_EXTRACT := build/signoff/meco-parasitics

flow-meco-parasitics: spare
	$(FLOW_STAGE) meco-parasitics $(MECO_EXTRACT)/parasitics/SS.spef \
	  $(FLOW_STAMPS)/spare-finish.sha $(SPARE_CONFIG) signoff/ctx_cache.limits.toml -- \
	  'signoff run $(SPARE_CONFIG) --only parasitics -j $(FLOW_THREADS) --out $(MECO_EXTRACT)'

# The mapped patch is timed before routing (eco/meco_timing.tcl): the spare
# database's sign-off SPEF with lumped wire on the touched nets, setup at SS
# and hold at FF on the patch's endpoints. A negative estimate stops the
# stage. It is an estimate: on the first routed ECO it read +147.7 ps where
# sign-off read -21.9 ps (a chain of nine new nets), and -10.7 ps of hold
# where sign-off read -5.6 ps. The slew on the patch's new nets must stay
# under 0.25 ns at SS in the estimate: on the second mapping it read
# 0.2578 ns where sign-off read 0.3244 ns against the limit of 0.32 ns.
MECO_ESTIMATE = MECO_DB=$(FLOW_MECO)/5_0_mapped.odb MECO_TABLE=$(MECO_DIR)/map.tsv MECO_DETOUR=1.0 MECO_MARGIN=0 \
                MECO_SLEW=0.25

flow-meco-map: flow-meco-patch flow-meco-parasitics
	$(FLOW_STAGE) meco-map $(FLOW_MECO)/5_0_mapped.odb \
	  $(FLOW_STAMPS)/meco-patch.sha $(FLOW_STAMPS)/meco-parasitics.sha eco/meco_map.py eco/meco_timing.tcl \
	  flow/eco_lumped.tcl flow/eco_spef_merge.py constraints/ctx_cache_func.sdc -- \
	  'rm -rf $(FLOW_MECO) && mkdir -p $(FLOW_MECO) \
	   && PYTHONHASHSEED=0 openroad -python -exit -no_init eco/meco_map.py $(SPARE_DB) $(MECO_DIR)/patch/patch_gates.v \
	        $(MECO_DIR)/patch/registers.tsv $(FLOW_MECO)/5_0_mapped.tmp.odb --table $(MECO_DIR)/map.tsv \
	   && cp $(FLOW_SPARE)/6_final.sdc $(FLOW_MECO)/5_0_mapped.sdc \
	   && mv $(FLOW_MECO)/5_0_mapped.tmp.odb $(FLOW_MECO)/5_0_mapped.odb \
	   && for corner in SS FF; do \
	        $(MECO_ESTIMATE) MECO_CORNER=$$corner MECO_SPEF=$(MECO_EXTRACT)/parasitics/$$corner.spef \
	          openroad -exit -no_init -threads $(FLOW_THREADS) eco/meco_timing.tcl > $(MECO_DIR)/timing_$$corner.log 2>&1 \
	          || { grep "^FAIL\|^meco_timing" $(MECO_DIR)/timing_$$corner.log; rm -f $(FLOW_MECO)/5_0_mapped.odb; exit 1; }; \
	        grep "^INFO\|^PASS\|^meco_timing" $(MECO_DIR)/timing_$$corner.log; \
	      done'

# Markers that the routing leaves are cleared by two more passes on the
# nets that they name, each in a session of its own; a marker left after
# the third pass fails the step.
MECO_REPORT := $(FLOW_BUILD)/reports/asap7/ctx_cache/meco/5_route_drc.rpt

flow-meco-route: flow-meco-map
	$(FLOW_STAGE) meco-route $(FLOW_MECO)/5_route.odb \
	  $(FLOW_STAMPS)/meco-map.sha eco/meco_route.tcl flow/drt_guard.tcl -- \
	  'rm -f $(FLOW_MECO)/5_route.* $(MECO_REPORT) \
	   && $(ORFS_MECO) run RUN_SCRIPT=$(CURDIR)/eco/meco_route.tcl RUN_LOG_NAME_STEM=5_4_meco \
	        MECO_PASS=1 MECO_TABLE=$(MECO_DIR)/map.tsv \
	   && for pass in 2 3; do \
	        grep -q "violation type" $(MECO_REPORT) || break; \
	        $(ORFS_MECO) run RUN_SCRIPT=$(CURDIR)/eco/meco_route.tcl RUN_LOG_NAME_STEM=5_4_meco_$$pass \
	          MECO_PASS=$$pass || exit 1; \
	      done \
	   && if grep -q "violation type" $(MECO_REPORT); then \
	        echo "meco: markers left after three passes"; rm -f $(FLOW_MECO)/5_route.odb; exit 1; fi'

flow-meco-finish: flow-meco-route
	$(FLOW_STAGE) meco-finish $(FLOW_MECO)/6_final.gds \
	  $(FLOW_STAMPS)/meco-route.sha $(FLOW_LAYOUT) flow/final_pre.tcl -- \
	  '$(ORFS_MECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds'

meco: flow-meco-finish

# ----------------------------------------------------------------------------
# Sign-off of the metal-only ECO database
# ----------------------------------------------------------------------------

# The comparison with the spare database writes the change list that
# make views ships beside the views of the ECO database.
.PHONY: meco-compare own-checks-meco signoff-meco

meco-compare: meco
	mkdir -p build/eco
	openroad -python -exit -no_init scripts/meco_compare.py $(SPARE_DB) $(MECO_DB) \
	  --out build/eco/meco_changes.rst

own-checks-meco: meco
	status=0; \
	$(MAKE) --no-print-directory -k own-scan own-reset own-clock own-cells \
	  FINAL_DB=$(MECO_DB) SIGNOFF_OUT=build/signoff/ctx_cache_meco OWN=build/own/meco || status=1; \
	$(MAKE) --no-print-directory meco-compare || status=1; \
	exit $$status

signoff-meco: meco
	status=0; \
	signoff run $(MECO_CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks-meco || status=1; \
	exit $$status
