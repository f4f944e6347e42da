# ============================================================================
# Makefile : top-level testbench runs in the simulator
# ============================================================================
# Run from the project root: make -f tb/Makefile sim
include tools/tools.mk

BUILD    := build/bench
SOURCES  := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
PERIOD   := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: sim cases check-cases formal

sim:
	mkdir -p $(BUILD)/sim
	python3 tb/list_runs.py design.json signoff/sjc.toml sjc_tb > $(BUILD)/sim/runs.txt
	status=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' =' '_-'); \
	  if $(call simulate,$(SOURCES) +incdir+tb,sjc_tb,1,,$$arguments +period_ns=$(PERIOD)) \
	       > $(BUILD)/sim/$$name.log 2>&1 \
	     && grep -qx "BENCH PASS" $(BUILD)/sim/$$name.log && ! grep -q "BENCH FAIL" $(BUILD)/sim/$$name.log; then \
	    echo "$$arguments: pass"; \
	  else \
	    echo "$$arguments: FAIL, see $(BUILD)/sim/$$name.log"; \
	    status=1; \
	  fi; \
	done < $(BUILD)/sim/runs.txt; \
	exit $$status

cases:
	python3 tests/cases/gen_cases.py

# The committed vectors must equal what the models give now.
check-cases:
	rm -rf build/verif/cases-check
	mkdir -p build/verif/cases-check
	python3 tests/cases/gen_cases.py build/verif/cases-check
	diff -r -q -x gen_cases.py -x __pycache__ tests/cases build/verif/cases-check

# Mutant 26 of the sign-off draw against the span-128 stage: an unbounded
# proof (10 to 15 minutes) and a cover of the settled state.
formal:
	sby -f -d build/formal/delay_line_prove tb/formal/delay_line.sby prove
	sby -f -d build/formal/delay_line_settle tb/formal/delay_line.sby settle
