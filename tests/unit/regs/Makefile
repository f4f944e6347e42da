# ============================================================================
# Makefile : register block unit testbench
# ============================================================================
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk

BUILD  ?= $(ROOT)/build/capture/regs
SEED   ?= 1

SOURCES := $(ROOT)/rtl/sjc_sync.sv \
           $(ROOT)/rtl/sjc_reset.sv \
           $(ROOT)/rtl/sjc_regs.sv \
           $(ROOT)/tests/unit/regs/tb_regs.sv

.PHONY: all sim verilate clean

all: sim verilate

$(BUILD)/files.f:
	mkdir -p $(BUILD)
	printf '%s\n' $(SOURCES) > $@

sim: $(BUILD)/files.f
	cd $(BUILD) && $(call simulate,-f $(BUILD)/files.f,tb_regs,$(SEED))

verilate:
	mkdir -p $(BUILD)
	cd $(BUILD) && verilator --binary --timing --timescale 1ns/1ps -j 2 --threads 1 -Wno-fatal -Wno-lint --top-module tb_regs \
	  -Mdir $(BUILD)/verilated $(SOURCES)
	$(BUILD)/verilated/Vtb_regs

clean:
	rm -rf $(BUILD)
