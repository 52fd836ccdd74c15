# ============================================================================
# views.mk    Hand-off views of the final databases
# ============================================================================

# pre is the pre-update final database, kit the kit-update database (release
# 1.0), meco the metal-only ECO on the spare database (release 1.1)
VIEW_DB      ?= pre kit meco
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_THREADS ?= 3
VIEW_TCL     := openroad -exit -no_init -threads $(VIEW_THREADS)
VIEW_STA     := sta -exit -no_init -no_splash -threads $(VIEW_THREADS)
VIEW_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

VIEW_SPEF_pre := build/signoff/ctx_cache/parasitics
VIEW_SPEF_kit := build/signoff/ctx_cache_eco/parasitics
VIEW_SPEF_meco := build/signoff/ctx_cache_meco/parasitics

.PHONY: views view-files view-check

# One database at a time, so that two model sessions never share the memory
views:
	$(foreach database,$(VIEW_DB),$(if $(VIEW_SPEF_$(database)),,$(error VIEW_DB names pre, kit or meco, not $(database))))
	for database in $(VIEW_DB); do \
	  $(VIEW_MAKE) view-check VIEW_DB=$$database || exit 1; \
	done

ifeq ($(words $(VIEW_DB)),1)

VIEW_INPUT := build/flow/results/asap7/ctx_cache/$(VIEW_DB)
VIEW_SPEF  := $(VIEW_SPEF_$(VIEW_DB))
VIEW_OUT   := build/views/$(VIEW_DB)
VIEW_DIE   := $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)

VIEW_FILES := $(VIEW_OUT)/ctx_cache.gds \
              $(VIEW_OUT)/ctx_cache.lef \
              $(VIEW_OUT)/ctx_cache.v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/ctx_cache_$(corner).lib) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/ctx_cache_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEW_OUT)/ctx_cache_$(mode).sdc)

# The kit-update database ships with the list of what the ECO changed.
ifeq ($(VIEW_DB),kit)
VIEW_FILES += $(VIEW_OUT)/eco_changes.rst
endif

# The metal-only ECO database ships with its change list against the spare
# database: cells, spares used, pins reconnected, nets rerouted, wire added.
ifeq ($(VIEW_DB),meco)
VIEW_FILES += $(VIEW_OUT)/meco_changes.rst
endif

.NOTPARALLEL: view-files

view-files: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(VIEW_OUT)/ctx_cache.gds: $(VIEW_INPUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEW_OUT)/ctx_cache.lef $(VIEW_OUT)/ctx_cache.v &: $(VIEW_INPUT)/6_final.odb scripts/views_layout.tcl
	mkdir -p $(VIEW_OUT)/logs
	VIEW_DB=$< VIEW_LEF=$(VIEW_OUT)/ctx_cache.lef VIEW_NETLIST=$(VIEW_OUT)/ctx_cache.v \
	  $(VIEW_TCL) scripts/views_layout.tcl > $(VIEW_OUT)/logs/layout.log 2>&1 \
	  || { tail -20 $(VIEW_OUT)/logs/layout.log; rm -f $(VIEW_OUT)/ctx_cache.lef $(VIEW_OUT)/ctx_cache.v; exit 1; }
	grep "^PASS" $(VIEW_OUT)/logs/layout.log

$(VIEW_OUT)/eco_changes.rst: $(VIEW_INPUT)/6_final.odb build/flow/results/asap7/ctx_cache/pre/6_final.odb \
                             scripts/eco_compare.py $(KIT_DIR)/banned.txt
	mkdir -p $(VIEW_OUT)/logs
	openroad -python -exit -no_init scripts/eco_compare.py build/flow/results/asap7/ctx_cache/pre/6_final.odb $< \
	  --banned $(KIT_DIR)/banned.txt --out $@ > $(VIEW_OUT)/logs/eco_changes.log 2>&1 \
	  || { tail -20 $(VIEW_OUT)/logs/eco_changes.log; rm -f $@; exit 1; }
	grep "^PASS\|^FAIL" $(VIEW_OUT)/logs/eco_changes.log

$(VIEW_OUT)/meco_changes.rst: $(VIEW_INPUT)/6_final.odb build/flow/results/asap7/ctx_cache/spare/6_final.odb \
                              scripts/meco_compare.py
	mkdir -p $(VIEW_OUT)/logs
	openroad -python -exit -no_init scripts/meco_compare.py build/flow/results/asap7/ctx_cache/spare/6_final.odb $< \
	  --out $@ > $(VIEW_OUT)/logs/meco_changes.log 2>&1 \
	  || { tail -20 $(VIEW_OUT)/logs/meco_changes.log; rm -f $@; exit 1; }
	grep "^PASS\|^FAIL" $(VIEW_OUT)/logs/meco_changes.log

# ----------------------------------------------------------------------------
# Timing models, one corner a session
# ----------------------------------------------------------------------------

# Several corners in one session give the fast model the slow corner's
# clock-to-output, so each corner is written by an openroad of its own.
$(VIEW_OUT)/ctx_cache_%.lib: $(VIEW_INPUT)/6_final.odb $(VIEW_SPEF)/%.spef \
                             constraints/ctx_cache_func.sdc scripts/views_model.tcl
	mkdir -p $(VIEW_OUT)/logs $(VIEW_OUT)/model
	VIEW_DB=$< VIEW_SPEF=$(VIEW_SPEF)/$*.spef VIEW_CORNER=$* \
	  VIEW_SDC=constraints/ctx_cache_func.sdc VIEW_MODEL_SDC=$(VIEW_OUT)/model/ctx_cache_func_$*.sdc \
	  VIEW_LIB=$@ $(VIEW_TCL) scripts/views_model.tcl > $(VIEW_OUT)/logs/model_$*.log 2>&1 \
	  || { tail -20 $(VIEW_OUT)/logs/model_$*.log; rm -f $@; exit 1; }
	grep "^PASS" $(VIEW_OUT)/logs/model_$*.log

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

$(VIEW_OUT)/ctx_cache_%.spef: $(VIEW_SPEF)/%.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEW_OUT)/ctx_cache_%.sdc: $(VIEW_INPUT)/6_final.odb constraints/ctx_cache_%.sdc scripts/views_sdc.tcl
	mkdir -p $(VIEW_OUT)/logs
	VIEW_DB=$< VIEW_MODE_SDC=constraints/ctx_cache_$*.sdc VIEW_OUT_SDC=$@ \
	  $(VIEW_TCL) scripts/views_sdc.tcl > $(VIEW_OUT)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEW_OUT)/logs/sdc_$*.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------

view-check: view-files
	VIEW_DIR=$(VIEW_OUT) VIEW_DIE="$(VIEW_DIE)" VIEW_CHECK=layout \
	  $(VIEW_TCL) scripts/views_check.tcl > $(VIEW_OUT)/logs/check_layout.log 2>&1 \
	  || { tail -20 $(VIEW_OUT)/logs/check_layout.log; exit 1; }
	grep "^PASS\|^INFO" $(VIEW_OUT)/logs/check_layout.log
	for corner in $(VIEW_CORNERS); do \
	  VIEW_DIR=$(VIEW_OUT) VIEW_CHECK=$$corner \
	    $(VIEW_STA) scripts/views_check.tcl > $(VIEW_OUT)/logs/check_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_OUT)/logs/check_$$corner.log; exit 1; }; \
	  grep "^PASS\|^INFO" $(VIEW_OUT)/logs/check_$$corner.log; \
	done

endif
