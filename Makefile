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

.PHONY: all model unit bench lanes latency ci signoff record release netsim netsim-timed clean

all: model unit bench

# ============================================================================
# Reference model
# ============================================================================
MODEL_CHECKS := capture fft tracker corrector sjc_model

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
# Latency from the last FFT bin to the first output beat
# ============================================================================
latency:
	$(MAKE) -f tests/latency/Makefile

# ============================================================================
# Top-level testbench through the sign-off command
# ============================================================================
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage

# ============================================================================
# Continuous integration
# ============================================================================
ci:
	bash .ci/checks.sh

# ============================================================================
# Simulations of the routed netlist
# ============================================================================
netsim: $(FLOW_DIR)/8_detail/sjc.odb
	$(MAKE) -f tests/netlist/Makefile all NETLIST=$(FLOW_DIR)/8_detail/sjc.v CHAIN_TABLE=$(FLOW_DIR)/6_cts/chains.tsv

# Chain shift, capture and BIST with routed delays at SS and FF, from the
# sign-off's extraction where a whole run has left it.
NETSIM_SPEF_DIR ?= $(BUILD)/signoff/sjc/parasitics

netsim-timed: $(FLOW_DIR)/8_detail/sjc.odb
	$(MAKE) -f tests/netlist/Makefile timed NETLIST=$(FLOW_DIR)/8_detail/sjc.v CHAIN_TABLE=$(FLOW_DIR)/6_cts/chains.tsv \
	  $(if $(wildcard $(NETSIM_SPEF_DIR)/SS.spef),SPEF_SS=$(NETSIM_SPEF_DIR)/SS.spef SPEF_FF=$(NETSIM_SPEF_DIR)/FF.spef)

# ============================================================================
# Sign-off
# ============================================================================
# The whole flow to the GDS, the sign-off command on it, then the project's
# own checks of the final layout and netlist. A whole run at this size needs
# most of the machine's memory, so it gets three jobs.
SIGNOFF_WHOLE_CORES ?= 3
SIGNOFF_FLAGS       ?=

signoff: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_WHOLE_CORES) -D flow=$(FLOW_DIR) --out $(BUILD)/signoff/sjc $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k targets netsim netsim-timed scan-wire latency views || status=1; \
	exit $$status

# A release compares its figures with runs/signoff.csv, so the figures of
# a changed layout are first written by a whole run of their own
# (make record). The release bars also plant the project's faults.
record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf $(BUILD)/*
