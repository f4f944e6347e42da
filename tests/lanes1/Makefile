# ============================================================================
# Makefile : one-lane top-level test
# ============================================================================
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/tools.mk

HERE   := $(ROOT)/tests/lanes1
BUILD  ?= $(ROOT)/build/lanes1/top
SEED   ?= 1
BREAK  ?= -1
NOISE  ?= -1

RTL    := $(addprefix $(ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json))
MODELS := $(wildcard $(ROOT)/rtl/models/*.v) $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.v
FILES  := $(RTL) $(MODELS) $(HERE)/tb_lanes1.sv

.PHONY: all vectors sim verilator broken noise clean

all: sim verilator broken noise

vectors:
	@test -n "$(RTL)" || { echo "lanes1: no RTL files in design.json"; exit 1; }
	python3 $(HERE)/gen_vectors.py --out $(BUILD)/vectors --seed $(SEED) --break-beat $(BREAK) --noise-start $(NOISE)

sim: vectors
	cd $(BUILD) && $(call simulate,$(FILES),tb_lanes1,$(SEED),,+vectors=$(BUILD)/vectors,1ns/1ps)

verilator: vectors
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module tb_lanes1 -Mdir $(BUILD)/verilator $(FILES)
	$(BUILD)/verilator/Vtb_lanes1 +vectors=$(BUILD)/vectors +verilator+seed+$(SEED)

# a corrupted expected beat must make the bench fail
broken:
	@if $(MAKE) --no-print-directory sim BUILD=$(BUILD)/broken BREAK=1300 > $(BUILD)/broken.log 2>&1; then \
	  echo "lanes1: the bench passed a corrupted expectation"; exit 1; \
	else \
	  grep -q "sweep 2 beat 276 data" $(BUILD)/broken.log || { echo "lanes1: the bench failed for another reason"; tail -5 $(BUILD)/broken.log; exit 1; }; \
	  echo "lanes1: corrupted expectation caught"; \
	fi

# forward sweeps with noise bins between two reflectors at window start 100
noise:
	$(MAKE) --no-print-directory sim BUILD=$(BUILD)/noise NOISE=100

clean:
	rm -rf $(BUILD)
