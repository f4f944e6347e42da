# ============================================================================
# Makefile : top-level latency check
# ============================================================================
# Run from the project root: make -f tests/latency/Makefile
include tools/tools.mk

BUILD     := build/latency
LIMIT     ?= 60
BAD_LIMIT ?= 49
SEED      ?= 1
RUN       ?= positions
TOP       := sjc_latency_tb
TIMESCALE := 1ns/1ps
SOURCES   := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files']))") \
             $(filter-out tb/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")) \
             tests/latency/$(TOP).sv
ARGUMENTS := +limit=$(LIMIT) $(if $(filter windows,$(RUN)),+scan_windows)
LOG       := $(BUILD)/$(RUN)_limit$(LIMIT)
SHOWN     := $(if $(filter windows,$(RUN)),window|first sweep|FIGURE|LATENCY,sweep|window|first sweep|FIGURE|LATENCY)

VERILATE_OPTIONS := --binary --timing -j 2 --threads 1 --timescale $(TIMESCALE) -Wno-fatal -Wno-lint -Wno-style

# A run passes on exit 0 with its pass line and no fail line.
passed = grep -q "^LATENCY PASS" $(1) && ! grep -q "LATENCY FAIL" $(1)

.PHONY: latency windows verilator bad

latency:
	mkdir -p $(BUILD)
	$(call simulate,$(SOURCES) +incdir+tb,$(TOP),$(SEED),,$(ARGUMENTS),$(TIMESCALE)) > $(LOG).log 2>&1; \
	status=$$?; \
	grep -E "^($(SHOWN))" $(LOG).log; \
	test $$status -eq 0 && $(call passed,$(LOG).log)

# every window start from 0 to 992, one sweep each
windows:
	$(MAKE) --no-print-directory -f tests/latency/Makefile latency RUN=windows

verilator:
	mkdir -p $(BUILD)
	$(SIM_VERILATE) $(VERILATE_OPTIONS) --top-module $(TOP) -Mdir $(BUILD)/obj +incdir+tb $(SOURCES) \
	  > $(BUILD)/build.log 2>&1 || (tail -n 20 $(BUILD)/build.log; exit 1)
	$(BUILD)/obj/V$(TOP) $(ARGUMENTS) +verilator+seed+$(SEED) > $(LOG)_verilator.log 2>&1; \
	status=$$?; \
	grep -E "^($(SHOWN))" $(LOG)_verilator.log; \
	test $$status -eq 0 && $(call passed,$(LOG)_verilator.log)

# A limit one cycle below the measured worst must fail on the limit.
bad:
	! $(MAKE) --no-print-directory -f tests/latency/Makefile latency LIMIT=$(BAD_LIMIT)
	grep -E "^LATENCY FAIL .*latency [0-9]+ cycles, limit $(BAD_LIMIT)$$" $(BUILD)/positions_limit$(BAD_LIMIT).log
