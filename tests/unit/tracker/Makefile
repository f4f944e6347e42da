# ============================================================================
# Makefile : mirror tracker unit testbench
# ============================================================================
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk

BUILD  ?= $(ROOT)/build/tracker/unit
SEED   ?= 1

SOURCES := $(ROOT)/rtl/sjc_pkg.sv \
           $(ROOT)/rtl/sjc_tracker_mul.sv \
           $(ROOT)/rtl/sjc_tracker_twiddle.sv \
           $(ROOT)/rtl/sjc_tracker_capture.sv \
           $(ROOT)/rtl/sjc_tracker_split.sv \
           $(ROOT)/rtl/sjc_tracker_peak.sv \
           $(ROOT)/rtl/sjc_tracker_product.sv \
           $(ROOT)/rtl/sjc_cordic.sv \
           $(ROOT)/rtl/sjc_tracker_reciprocal.sv \
           $(ROOT)/rtl/sjc_tracker_prep.sv \
           $(ROOT)/rtl/sjc_tracker_fit.sv \
           $(ROOT)/rtl/sjc_tracker_update.sv \
           $(ROOT)/rtl/sjc_tracker.sv \
           $(ROOT)/rtl/models/fakeregfile_32x46.v \
           $(ROOT)/tests/unit/tracker/tb_tracker.sv

LANES  ?= 2

.PHONY: all vectors sim verilate windows changes lanes1 clean

all: sim verilate windows changes lanes1

vectors:
	mkdir -p $(BUILD)
	python3 $(ROOT)/tests/unit/tracker/gen_vectors.py $(BUILD)/vectors $(GEN_OPTIONS)

$(BUILD)/files.f: vectors
	printf '%s\n' $(SOURCES) > $@

sim: $(BUILD)/files.f
	cd $(BUILD) && $(call simulate,-f $(BUILD)/files.f,tb_tracker,$(SEED),LANES=$(LANES),+VECTORS=$(BUILD)/vectors)

verilate: vectors
	cd $(BUILD) && verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint --top-module tb_tracker \
	  -GLANES=$(LANES) -Mdir $(BUILD)/verilated $(SOURCES)
	cd $(BUILD) && ./verilated/Vtb_tracker +VECTORS=$(BUILD)/vectors

# every window position, back to back, in the simulator
windows:
	$(MAKE) -C $(ROOT)/tests/unit/tracker sim BUILD=$(BUILD)/windows GEN_OPTIONS=--windows

# every window start followed by a lower or a random one, back to back
changes:
	$(MAKE) -C $(ROOT)/tests/unit/tracker sim BUILD=$(BUILD)/changes GEN_OPTIONS=--window-changes

# one lane: the L = 1 word packing and write order, in both simulators, and
# every window position and the window changes in the simulator
lanes1:
	$(MAKE) -C $(ROOT)/tests/unit/tracker sim verilate BUILD=$(BUILD)/lanes1 LANES=1 GEN_OPTIONS=--one-lane
	$(MAKE) -C $(ROOT)/tests/unit/tracker sim BUILD=$(BUILD)/lanes1/windows LANES=1 GEN_OPTIONS="--one-lane --windows"
	$(MAKE) -C $(ROOT)/tests/unit/tracker sim BUILD=$(BUILD)/lanes1/changes LANES=1 \
	  GEN_OPTIONS="--one-lane --window-changes"

clean:
	rm -rf $(BUILD)
