# ============================================================================
# meco.mk    Metal-only ECO: register diff, comparison, planted cases
# ============================================================================

MECO_CASES      := $(CASES)/meco
MECO_GOLD       ?= $(FLOW_RESULTS)/1_2_yosys.v
MECO_DIFF_DB    ?= $(KIT_DB)
MECO_COMPARE_DB ?= $(SPARE_DB)

.PHONY: check-meco-diff check-meco-compare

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
