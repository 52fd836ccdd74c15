# ============================================================================
# Makefile    Build, test, sign-off and hand-off targets
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
PYTHON       ?= python3
CONFIG       := signoff/ctx_cache.toml
JOBS         ?= 8
export NUM_CORES ?= $(JOBS)

.PHONY: ci check-function check-model model signoff signoff-function early clean

# ----------------------------------------------------------------------------
# CI entry point
# ----------------------------------------------------------------------------

ci: check-function check-model ci-flow early

check-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

check-model:
	$(PYTHON) -m pytest -q model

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

signoff: final
	signoff run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/*
