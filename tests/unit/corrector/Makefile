# ============================================================================
# Makefile : corrector unit testbench
# ============================================================================
ROOT    := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD   := $(ROOT)/build/corrector
VECTORS := $(BUILD)/vectors
SEED    ?= 1
BREAK   ?= -1
LANES   ?= 2

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: all sim verilator vectors lanes1 clean

all: sim verilator lanes1

vectors:
	python3 gen_vectors.py --out $(VECTORS) --seed $(SEED) --break-beat $(BREAK) --lanes $(LANES)

sim: vectors
	$(call simulate,-F files.f,tb_corrector,$(SEED),LANES=$(LANES),+vectors=$(VECTORS))

verilator: vectors
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-TIMESCALEMOD --top-module tb_corrector \
	  -GLANES=$(LANES) --Mdir $(BUILD)/verilator -F files.f -o tb_corrector
	$(BUILD)/verilator/tb_corrector +vectors=$(VECTORS) +verilator+seed+$(SEED)

# one lane: the L = 1 word packing, write order and read schedule, in both simulators
lanes1:
	$(MAKE) sim verilator BUILD=$(BUILD)/lanes1 LANES=1

clean:
	rm -rf $(BUILD)/vectors $(BUILD)/verilator $(BUILD)/lanes1
