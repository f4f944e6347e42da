# ============================================================================
# Makefile : register block unit testbench
# ============================================================================
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk

BUILD  ?= $(ROOT)/build/regs/unit
RTL    ?= $(ROOT)/rtl
SEED   ?= 1

SOURCES := $(RTL)/sjc_sync.sv \
           $(RTL)/sjc_reset.sv \
           $(RTL)/sjc_regs.sv \
           $(ROOT)/tests/unit/regs/tb_regs.sv

.PHONY: all sim verilate clean

all: sim verilate

sim:
	mkdir -p $(BUILD)
	printf '%s\n' $(SOURCES) > $(BUILD)/files.f
	cd $(BUILD) && $(call simulate,-f $(BUILD)/files.f,tb_regs,$(SEED))

# Functions are kept whole, because Verilator's split of the long initial
# block declares the sync variable of a fork in one part and uses it in another.
verilate:
	mkdir -p $(BUILD)
	cd $(BUILD) && verilator --binary --timing --timescale 1ns/1ps -j 2 --threads 1 -Wno-fatal -Wno-lint --top-module tb_regs \
	  --output-split-cfuncs 0 -Mdir $(BUILD)/verilated $(SOURCES)
	$(BUILD)/verilated/Vtb_regs

clean:
	rm -rf $(BUILD)
