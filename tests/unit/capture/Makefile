# ============================================================================
# Makefile : capture unit testbench
# ============================================================================
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk

BUILD  ?= $(ROOT)/build/capture/unit
RTL    ?= $(ROOT)/rtl
CASES  ?= window framing drops read_gap refusal
SEED   ?= 1

# macro model, from the repository once it exists
MACRO_MODEL := $(firstword $(wildcard $(ROOT)/rtl/models/fakeram_256x64.v) $(ROOT)/build/capture/fakeram_256x64.v)

SOURCES := $(RTL)/sjc_pkg.sv \
           $(RTL)/sjc_capture_multiply.sv \
           $(RTL)/sjc_capture_window.sv \
           $(RTL)/sjc_capture_buffer.sv \
           $(RTL)/sjc_capture.sv \
           $(MACRO_MODEL) \
           $(ROOT)/tests/unit/capture/tb_capture.sv

.PHONY: all vectors sim verilate clean

all: sim verilate

vectors:
	mkdir -p $(BUILD)
	python3 $(ROOT)/tests/unit/capture/gen_vectors.py $(BUILD)/vectors

$(BUILD)/files.f: vectors
	printf '%s\n' $(SOURCES) > $@

sim: $(BUILD)/files.f
	cd $(BUILD) && for name in $(CASES); do \
	  $(call simulate,-f $(BUILD)/files.f,tb_capture,$(SEED),,+CASE=$(BUILD)/vectors/$$name) || exit 1; \
	done

verilate: vectors
	cd $(BUILD) && verilator --binary --timing --timescale 1ns/1ps -j 2 --threads 1 -Wno-fatal -Wno-lint --top-module tb_capture \
	  -Mdir $(BUILD)/verilated $(SOURCES)
	cd $(BUILD) && for name in $(CASES); do \
	  $(BUILD)/verilated/Vtb_capture +CASE=$(BUILD)/vectors/$$name || exit 1; \
	done

clean:
	rm -rf $(BUILD)
