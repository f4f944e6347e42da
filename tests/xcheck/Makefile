# ============================================================================
# Makefile : four-state reset check of the top level
# ============================================================================
# Run from the project root: make -f tests/xcheck/Makefile
include tools/tools.mk

BUILD   := build/verif/xcheck
FAULT   ?= none
SOURCES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files']))") \
           $(filter-out tb/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")) \
           tests/xcheck/sjc_xcheck_tb.sv

.PHONY: xcheck

xcheck:
	mkdir -p $(BUILD)
	$(call simulate,$(SOURCES),sjc_xcheck_tb,1,,+fault=$(FAULT),1ns/1ps) > $(BUILD)/xcheck_$(FAULT).log 2>&1; \
	status=$$?; \
	tail -n 5 $(BUILD)/xcheck_$(FAULT).log; \
	test $$status -eq 0 && grep -qx "XCHECK PASS" $(BUILD)/xcheck_$(FAULT).log && ! grep -q "XCHECK FAIL" $(BUILD)/xcheck_$(FAULT).log
