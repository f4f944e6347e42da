# ============================================================================
# Makefile : simulations of the routed netlist
# ============================================================================
# Run from the project root: make -f tests/netlist/Makefile chains bist xcheck
include tools/tools.mk

# ============================================================================
# Inputs
# ============================================================================
NETLIST     ?= build/flow/8_detail/sjc.v
CHAIN_TABLE ?= build/flow/6_cts/chains.tsv
BUILD       ?= build/netsim
SEED        ?= 1
STUCK       ?= -1
BAD_STUCK   ?= 4

HERE      := tests/netlist
STDCELL   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(STDCELL)/asap7sc7p5t_AO_RVT_TT_201020.v \
             $(STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
             $(STDCELL)/asap7sc7p5t_OA_RVT_TT_201020.v \
             $(STDCELL)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
             $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
             $(STDCELL)/empty.v
CELLS     := $(BUILD)/cells.v
MODELS    := $(CELLS) $(sort $(wildcard rtl/models/*.v))
TIMESCALE := 1ns/1ps

VERILATE_OPTIONS := --binary --timing -j 2 --threads 1 --timescale $(TIMESCALE) \
                    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style
RANDOM_START     := +verilator+rand+reset+2 +verilator+seed+$(SEED)

# A run passes on exit 0 with its pass line and no fail line.
passed = grep -qx "$(1) PASS" $(2) && ! grep -q "$(1) FAIL" $(2)

.PHONY: cells netlist trace chains bist xcheck chains-bad bist-bad xcheck-bad all bad

all: chains bist xcheck

bad: chains-bad bist-bad xcheck-bad

netlist:
	@test -f $(NETLIST) || (echo "no netlist $(NETLIST)"; exit 1)

# ============================================================================
# Cell models
# ============================================================================
# The kit models only the RVT cells, so each is copied under its LVT and
# SLVT names as well. Fill, tap and decap cells are the empty modules of the
# platform, and the primitive tables are defined once through their guards.
cells: $(CELLS)

$(CELLS): $(KIT_CELLS)
	mkdir -p $(BUILD)
	for flavour in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; \
	done > $@

# ============================================================================
# Scan chains
# ============================================================================
trace: netlist
	mkdir -p $(BUILD)/chains
	python3 $(HERE)/trace_chains.py $(NETLIST) --order $(CHAIN_TABLE) \
	  --table $(BUILD)/chains/chains.tsv --include $(BUILD)/chains/chains.svh

chains: trace $(CELLS)
	$(call simulate,$(MODELS) $(NETLIST) $(HERE)/sjc_chains_tb.sv +incdir+$(BUILD)/chains,sjc_chains_tb,$(SEED),,+seed=$(SEED),$(TIMESCALE)) \
	  > $(BUILD)/chains/shift.log 2>&1; \
	status=$$?; \
	grep -E "^(chain|shifting|SHIFT)|FAIL" $(BUILD)/chains/shift.log; \
	test $$status -eq 0 && $(call passed,SHIFT,$(BUILD)/chains/shift.log)

# One link cut in a copy: the trace must lose the chain, and the shift run
# with the good netlist's lengths must miss its pattern.
chains-bad: trace $(CELLS)
	mkdir -p $(BUILD)/bad
	python3 $(HERE)/damage_netlist.py cut-chain $(NETLIST) $(BUILD)/bad/sjc_cut.v --chain 5 --position 1000
	! python3 $(HERE)/trace_chains.py $(BUILD)/bad/sjc_cut.v \
	  --table $(BUILD)/bad/chains.tsv --include $(BUILD)/bad/chains.svh > $(BUILD)/bad/trace.log 2>&1
	grep "CHAINS FAIL chain 5: after" $(BUILD)/bad/trace.log
	! $(call simulate,$(MODELS) $(BUILD)/bad/sjc_cut.v $(HERE)/sjc_chains_tb.sv +incdir+$(BUILD)/chains,sjc_chains_tb,$(SEED),,+seed=$(SEED),$(TIMESCALE)) \
	  > $(BUILD)/bad/shift.log 2>&1
	grep -E "^chain  5 .* FAIL" $(BUILD)/bad/shift.log

# ============================================================================
# Memory BIST
# ============================================================================
# The four-state run starts from unknown states, the verilated one from
# random states drawn from SEED. STUCK=N holds a read data bit of macro N.
bist: netlist $(CELLS)
	mkdir -p $(BUILD)/bist
	$(call simulate,$(MODELS) $(NETLIST) $(HERE)/sjc_bist_tb.sv +incdir+tests/unit/test,sjc_bist_tb,$(SEED),,+stuck=$(STUCK),$(TIMESCALE)) \
	  > $(BUILD)/bist/bist.log 2>&1; \
	status=$$?; \
	grep -E "^(BIST|read data)" $(BUILD)/bist/bist.log; \
	test $$status -eq 0 && $(call passed,BIST,$(BUILD)/bist/bist.log)
	$(SIM_VERILATE) $(VERILATE_OPTIONS) --top-module sjc_bist_tb -Mdir $(BUILD)/bist/obj +incdir+tests/unit/test \
	  $(MODELS) $(NETLIST) $(HERE)/sjc_bist_tb.sv > $(BUILD)/bist/build.log 2>&1 \
	  || (tail -n 20 $(BUILD)/bist/build.log; exit 1)
	$(BUILD)/bist/obj/Vsjc_bist_tb $(RANDOM_START) +stuck=$(STUCK) > $(BUILD)/bist/bist_random.log 2>&1; \
	status=$$?; \
	grep -E "^(BIST|read data)" $(BUILD)/bist/bist_random.log; \
	test $$status -eq 0 && $(call passed,BIST,$(BUILD)/bist/bist_random.log)

bist-bad: netlist $(CELLS)
	mkdir -p $(BUILD)/bad
	! $(call simulate,$(MODELS) $(NETLIST) $(HERE)/sjc_bist_tb.sv +incdir+tests/unit/test,sjc_bist_tb,$(SEED),,+stuck=$(BAD_STUCK),$(TIMESCALE)) \
	  > $(BUILD)/bad/bist.log 2>&1
	grep -E "^BIST FAIL macro $(BAD_STUCK) " $(BUILD)/bad/bist.log

# ============================================================================
# Four-state reset check
# ============================================================================
# The testbench of tests/xcheck, unchanged, runs on the netlist with tck
# stopped, inside a wrapper that also watches the response codes.
XCHECK_BENCH := tests/xcheck/sjc_xcheck_tb.sv $(HERE)/sjc_xcheck_netlist_tb.sv

xcheck: netlist $(CELLS)
	mkdir -p $(BUILD)/xcheck
	$(call simulate,$(MODELS) $(NETLIST) $(XCHECK_BENCH),sjc_xcheck_netlist_tb,$(SEED),,+fault=none,$(TIMESCALE)) \
	  > $(BUILD)/xcheck/xcheck.log 2>&1; \
	status=$$?; \
	grep -E "XCHECK|resets released|response codes" $(BUILD)/xcheck/xcheck.log; \
	test $$status -eq 0 && $(call passed,XCHECK,$(BUILD)/xcheck/xcheck.log)

# rst_n cut off behind its port in a copy, then s_axil_bready left unknown
# on the good netlist for the response codes.
xcheck-bad: netlist $(CELLS)
	mkdir -p $(BUILD)/bad
	python3 $(HERE)/damage_netlist.py open-reset $(NETLIST) $(BUILD)/bad/sjc_open_reset.v
	! $(call simulate,$(MODELS) $(BUILD)/bad/sjc_open_reset.v $(XCHECK_BENCH),sjc_xcheck_netlist_tb,$(SEED),,+fault=none,$(TIMESCALE)) \
	  > $(BUILD)/bad/xcheck.log 2>&1
	grep "XCHECK FAIL .* m_axis_tvalid unknown" $(BUILD)/bad/xcheck.log
	! $(call simulate,$(MODELS) $(NETLIST) $(XCHECK_BENCH),sjc_xcheck_netlist_tb,$(SEED),,+fault=bready_unknown,$(TIMESCALE)) \
	  > $(BUILD)/bad/xcheck_bready.log 2>&1
	grep "XCHECK FAIL s_axil_bresp unknown" $(BUILD)/bad/xcheck_bready.log
