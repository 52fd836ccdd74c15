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
# ECO database against the pre-update one
# ----------------------------------------------------------------------------

eco-compare: kit-update
	openroad -python -exit -no_init scripts/eco_compare.py $(KIT_BEFORE) $(KIT_DB) \
	  --banned $(KIT_DIR)/banned.txt --out build/eco/eco_changes.rst

signoff-eco: kit-update
	status=0; \
	signoff run $(KIT_CONFIG) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory eco-compare || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Planted cases of the kit-update checks
# ----------------------------------------------------------------------------

check-cases-kit: ci-flow
	mkdir -p $(CASES)
	python3 scripts/kit_update.py --out $(CASES)/kit
	! python3 scripts/kit_update.py --platform tests/cases/kit_update_no_aoi --out $(CASES)/kit_no_aoi
	openroad -python -exit -no_init tests/cases/kit_planted.py macro $(GP_DB) $(CASES)/kit_macro.odb
	! openroad -python -exit -no_init scripts/eco_compare.py $(GP_DB) $(CASES)/kit_macro.odb \
	  --banned $(CASES)/kit/banned.txt --out $(CASES)/kit_macro.rst

# Extraction needs a routed database, so the what-if's planted case runs on
# the final one, outside CI. It shares the margin check's SPEF.
check-cases-margin: kit-update
	mkdir -p $(CASES)
	! WHATIF_DB=$(FINAL_DB) WHATIF_CORNER=SS WHATIF_SPEF=$(OWN)/margin/raised.spef \
	  WHATIF_SDC=tests/cases/cap_whatif_tight.sdc \
	  openroad -exit -no_init -threads 3 scripts/cap_whatif.tcl > $(CASES)/cap_whatif.log
	grep -q "^FAIL  setup" $(CASES)/cap_whatif.log
