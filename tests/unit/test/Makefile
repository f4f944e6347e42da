# ============================================================================
# Makefile : unit testbench of the test logic
# ============================================================================
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk

HERE  := $(ROOT)/tests/unit/test
BUILD ?= $(ROOT)/build/test/unit
SEED  ?= 1

.PHONY: all sim verilate clean

all: sim verilate

sim:
	mkdir -p $(BUILD)
	cd $(BUILD) && $(call simulate,-F $(HERE)/files.f,tb_test,$(SEED),,,1ps/1ps)

verilate:
	mkdir -p $(BUILD)
	cd $(BUILD) && verilator --binary --timing -j 2 --threads 1 --timescale 1ps/1ps -Wno-fatal \
	  --top-module tb_test -Mdir $(BUILD)/verilated -F $(HERE)/files.f
	cd $(BUILD) && $(BUILD)/verilated/Vtb_test

clean:
	rm -rf $(BUILD)
