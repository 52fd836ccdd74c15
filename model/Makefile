# ============================================================================
# Makefile    Murphi protocol models and reference model tests
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       ?= ../build/model
RUMUR       ?= rumur
CC          := cc
PYTHON      ?= python3
THREADS     ?= 4
MODELS      := slot_protocol lookup_pipeline

.PHONY: all test clean FORCE $(MODELS)
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(MODELS): %: $(BUILD)/%.log

test:
	$(PYTHON) -m pytest -q .

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------

# The thread count is compiled into the verifier, so a new count rebuilds it.
$(BUILD)/threads: FORCE
	mkdir -p $(BUILD)
	echo $(THREADS) | cmp -s - $@ || echo $(THREADS) > $@

$(BUILD)/%.c: %.m $(BUILD)/threads
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A verifier that runs past five minutes counts as a failure.
$(BUILD)/%.log: $(BUILD)/%.bin
	timeout 300 $< > $@.run 2>&1 || { tail -60 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	grep -A2 "State Space Explored" $@ | tail -1

clean:
	rm -rf $(BUILD)
