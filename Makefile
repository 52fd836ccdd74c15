# ============================================================================
# Makefile    Build, test, sign-off and hand-off targets
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
PYTHON       ?= python3
CONFIG       := signoff/ctx_cache.toml
JOBS         ?= 8
export NUM_CORES ?= $(JOBS)

.PHONY: ci check-function check-model check-cases model signoff own-checks own-checks-kit own-scan \
        own-reset own-clock own-cells own-margin early clean

# ----------------------------------------------------------------------------
# CI entry point
# ----------------------------------------------------------------------------

ci: check-function check-model check-function-rev2 check-model-rev2 ci-flow early check-cases \
    check-cases-kit check-cases-spare

check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

check-model:
	$(PYTHON) -m pytest -q model

# Each own check must fail on its planted fault
CASES := build/cases
GP_DB  = $(FLOW_RESULTS)/3_3_place_gp.odb

check-cases: ci-flow
	mkdir -p $(CASES)
	! python3 scripts/scan_shift.py tests/cases/scan_shift_faults.v --work $(CASES)/scan_shift
	! python3 scripts/reset_xsim.py tests/cases/reset_xsim_unreset.v --work $(CASES)/reset_xsim
	! CLOCK_DB=tests/cases/clock_tree_deep.v openroad -exit -no_init -threads 2 scripts/clock_tree.tcl
	! openroad -python -exit -no_init scripts/cell_mix.py tests/cases/cell_mix_slvt.def
	! FLOW_HOME=$(FLOW_HOME) BLOCK_ROOT=$(CURDIR) FLOW_DB=$(GP_DB) FLOW_MODE=func \
	  FLOW_SDC=tests/cases/sdc_unmatched_port.sdc openroad -exit -no_init -threads 2 flow/check_flow.tcl
	MARKERS_RPT=tests/cases/eco_markers_two.rpt MARKERS_EXPECT=2 \
	  openroad -exit -no_init tests/cases/eco_markers.tcl
	! MARKERS_RPT=tests/cases/eco_markers_unknown.rpt MARKERS_EXPECT=2 \
	  openroad -exit -no_init tests/cases/eco_markers.tcl
	python3 flow/eco_spef_merge.py tests/cases/spef_merge_base.spef \
	  tests/cases/spef_merge_lumped.spef $(CASES)/spef_merge.spef
	grep -q '^\*D_NET split_net 0.0004' $(CASES)/spef_merge.spef
	grep -q '^\*D_NET new_net ' $(CASES)/spef_merge.spef
	! grep -q '^\*D_NET \*1 ' $(CASES)/spef_merge.spef
	! python3 flow/eco_spef_merge.py tests/cases/spef_merge_base.spef \
	  tests/cases/spef_merge_empty.spef $(CASES)/spef_merge_empty.spef
	openroad -python -exit -no_init flow/eco_retry_nets.py $(GP_DB) tests/cases/eco_markers_two.rpt \
	  $(CASES)/eco_retry.rpt tests/cases/eco_retry_stop.log
	grep -q '^net:.* (DRT-1231 on u_tag_lookup' $(CASES)/eco_retry.rpt
	! openroad -python -exit -no_init flow/eco_retry_nets.py $(GP_DB) tests/cases/eco_markers_two.rpt \
	  $(CASES)/eco_retry_none.rpt tests/cases/eco_retry_none.log
	for fault in pin macro outline; do \
	  openroad -python -exit tests/cases/bad_floorplan.py $$fault $(GP_DB) $(CASES)/$$fault.odb; \
	  ! openroad -python -exit scripts/check_floorplan.py $(CASES)/$$fault.odb \
	    $(FLOW_RESULTS)/1_synth.odb flow/config.mk || exit 1; \
	done

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model all

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Constraints and taps of the globally placed database, every mode and corner
early: ci-flow
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/early

FINAL_DB   := $(FLOW_PRE)/6_final.odb
FINAL_SPEF := $(FLOW_PRE)/6_final.spef
OWN        := build/own
SIGNOFF_OUT := build/signoff/ctx_cache

# All four databases are built: the pre-update one with its closure round,
# the kit-update one by the ECO of eco/eco.mk, the spare database of
# eco/spare.mk and the metal-only ECO of eco/meco.mk (release 1.1). Every
# check of all four runs, and the target fails at the end if any failed. The
# runs' figures are written to runs/signoff.csv, which is committed with
# their run record. The release run gives SIGNOFF_FLAGS=--release instead,
# so that an open item fails and the figures are compared with
# runs/signoff.csv (a release run may not record them).
SIGNOFF_FLAGS := --record

signoff: final eco spare meco
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	signoff run $(KIT_CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks-kit || status=1; \
	signoff run $(SPARE_CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks-spare || status=1; \
	signoff run $(MECO_CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks-meco || status=1; \
	exit $$status

own-checks: own-scan own-reset own-clock own-cells own-margin check-cases-margin

# The same own checks on the kit-update database and its sign-off SPEF, and
# the comparison of the two databases. The capacitance what-if is the
# pre-update database's margin for this update, so it does not run here.
own-checks-kit:
	status=0; \
	$(MAKE) --no-print-directory -k own-scan own-reset own-clock own-cells \
	  FINAL_DB=$(KIT_DB) SIGNOFF_OUT=build/signoff/ctx_cache_eco OWN=build/own/kit || status=1; \
	$(MAKE) --no-print-directory eco-compare || status=1; \
	exit $$status

own-scan:
	python3 scripts/scan_shift.py $(FINAL_DB) --work $(OWN)/scan_shift

own-reset:
	python3 scripts/reset_xsim.py $(FINAL_DB) --work $(OWN)/reset_xsim

# Insertion and skew on sign-off's parasitics, every corner and mode
own-clock:
	status=0; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	      openroad -exit -no_init -threads 2 scripts/clock_tree.tcl || status=1; \
	  done; \
	done; \
	exit $$status

own-cells:
	openroad -python -exit -no_init scripts/cell_mix.py $(FINAL_DB)

# Kit-update margin: timing with M2 to M5 capacitance 15% up
own-margin: kit-update
	mkdir -p $(OWN)/margin
	rm -f $(OWN)/margin/raised.spef
	status=0; \
	for corner in SS FF TT; do \
	  WHATIF_DB=$(FINAL_DB) WHATIF_SPEF=$(OWN)/margin/raised.spef WHATIF_CORNER=$$corner \
	    openroad -exit -no_init -threads 3 scripts/cap_whatif.tcl > $(OWN)/margin/$$corner.log || status=1; \
	done; \
	grep -h "^PASS\|^FAIL" $(OWN)/margin/SS.log $(OWN)/margin/FF.log $(OWN)/margin/TT.log; \
	exit $$status

include eco/eco.mk
include eco/spare.mk
include eco/rev2/rev2.mk
include eco/meco.mk
include flow/views.mk

clean:
	rm -rf build/*
