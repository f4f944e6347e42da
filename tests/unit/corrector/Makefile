# ============================================================================
# Makefile : corrector unit testbench
# ============================================================================
ROOT    := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD   := $(ROOT)/build/corrector
VECTORS := $(BUILD)/vectors
SEED    ?= 1
BREAK   ?= -1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: all sim verilator vectors clean

all: sim verilator

vectors:
	python3 gen_vectors.py --out $(VECTORS) --seed $(SEED) --break-beat $(BREAK)

sim: vectors
	$(SIM) -F files.f --top tb_corrector --seed $(SEED) --threads 2 +vectors=$(VECTORS)

verilator: vectors
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-TIMESCALEMOD --top-module tb_corrector \
	  --Mdir $(BUILD)/verilator -F files.f -o tb_corrector
	$(BUILD)/verilator/tb_corrector +vectors=$(VECTORS) +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)/vectors $(BUILD)/verilator
