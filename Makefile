# ============================================================================
# Makefile : Mayenite-SJC build, tests and sign-off
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
BUILD       ?= build
SIGNOFF     ?= signoff
CONFIG      := signoff/sjc.toml

include tools/tools.mk
-include flow/flow.mk

.PHONY: all model unit bench lanes ci signoff clean

all: model unit bench

# ============================================================================
# Reference model
# ============================================================================
MODEL_CHECKS := capture fft tracker corrector

model:
	@for unit in $(MODEL_CHECKS); do \
	  echo "model check: $$unit"; \
	  $(PYTHON) model/$$unit.py; \
	done

# ============================================================================
# Unit testbenches
# ============================================================================
UNIT_TESTS := $(sort $(dir $(wildcard tests/unit/*/Makefile)))

unit:
	@for dir in $(UNIT_TESTS); do \
	  echo "unit test: $$dir"; \
	  $(MAKE) -C $$dir; \
	done

# ============================================================================
# One-lane build, short top-level run
# ============================================================================
lanes:
	$(MAKE) -C tests/lanes1

# ============================================================================
# Top-level testbench through the sign-off command
# ============================================================================
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# ============================================================================
# Continuous integration
# ============================================================================
ci:
	bash .ci/checks.sh

# ============================================================================
# Sign-off
# ============================================================================
signoff:
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf $(BUILD)/*
