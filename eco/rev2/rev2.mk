# ============================================================================
# rev2.mk    Release 1.1 revision: patched copies and their checks
# ============================================================================

REV2_DIR    := build/rev2
REV2_COPIES := $(REV2_DIR)/rtl $(REV2_DIR)/tb $(REV2_DIR)/model
REV2_PATCH  := eco/rev2/rev2.patch
REV2_CONFIG := signoff/ctx_cache_meco.toml

.PHONY: rev2 check-function-rev2 check-model-rev2

# ----------------------------------------------------------------------------
# Patched copies of the RTL, the testbench and the reference model
# ----------------------------------------------------------------------------

# The copies are made afresh from the 1.0 files on every call, so the patch
# is applied exactly once. A hunk that needs an offset or fuzz counts as a
# failure, because the 1.0 files must be the ones the patch was made from,
# and a failed patch leaves no copy behind.
rev2:
	rm -rf $(REV2_COPIES) $(REV2_DIR)/patch.log
	mkdir -p $(REV2_DIR)
	cp -r rtl tb model $(REV2_DIR)/
	if ! patch -d $(REV2_DIR) -p1 --fuzz=0 --batch --no-backup-if-mismatch -r - \
	       < $(REV2_PATCH) > $(REV2_DIR)/patch.log 2>&1 \
	   || grep -q -E 'offset|fuzz' $(REV2_DIR)/patch.log; then \
	  cat $(REV2_DIR)/patch.log; rm -rf $(REV2_COPIES); exit 1; \
	fi

# ----------------------------------------------------------------------------
# Checks of the revision
# ----------------------------------------------------------------------------

# The configuration's corners name the kit update's extraction rules, which
# every check reads, so the kit files are written first.
check-function-rev2: rev2 kit-update
	signoff run $(REV2_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out build/signoff/function-rev2

check-model-rev2: rev2
	$(PYTHON) -m pytest -q $(REV2_DIR)/model

# ----------------------------------------------------------------------------
# Synthesis of the revision
# ----------------------------------------------------------------------------

# The flow's synthesis, in flow variant rev2, on the patched copies. The
# patch adds no file, so the copies have the names of the 1.0 RTL.
REV2_RTL   := $(patsubst rtl/%,$(CURDIR)/$(REV2_DIR)/rtl/%,$(FLOW_RTL))
REV2_SYNTH := $(FLOW_BUILD)/results/asap7/ctx_cache/rev2/1_2_yosys.v

.PHONY: flow-rev2-synth

flow-rev2-synth:
	$(FLOW_STAGE) rev2-synth $(REV2_SYNTH) \
	  $(REV2_PATCH) $(FLOW_RTL) $(FLOW_SDC) flow/config.mk -- \
	  '$(MAKE) --no-print-directory rev2 \
	   && $(ORFS) FLOW_VARIANT=rev2 VERILOG_FILES="$(REV2_RTL)" do-yosys-canonicalize do-yosys'
