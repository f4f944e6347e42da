# ============================================================================
# Makefile : simulations of the routed netlist
# ============================================================================
# Run from the project root: make -f tests/netlist/Makefile chains bist xcheck
# SDF writing on four threads
PNR_THREADS ?= 4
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

.PHONY: cells netlist trace chains bist xcheck capture chains-bad bist-bad xcheck-bad capture-bad all bad
.PHONY: capture-points sdf timed-tools chains-sdf bist-sdf capture-sdf timed timed-bad

all: chains bist xcheck capture

bad: chains-bad bist-bad xcheck-bad capture-bad timed-bad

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
# The testbench of the xcheck folder beside this one, unchanged, runs on the
# netlist with tck stopped, inside a wrapper that also watches the response
# codes and tdo_en.
XCHECK_BENCH := $(dir $(HERE))xcheck/sjc_xcheck_tb.sv $(HERE)/sjc_xcheck_netlist_tb.sv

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

# ============================================================================
# Capture
# ============================================================================
# Functions of the cells come from the Liberty views that the layout reads.
LIB_DIR       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FUNCTION_LIBS := $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
CAPTURE_BENCH := $(MODELS) $(HERE)/sjc_capture_tb.sv +incdir+$(BUILD)/chains +incdir+$(BUILD)/capture
ROUNDS        ?= 4

capture-points: trace
	mkdir -p $(BUILD)/capture
	python3 $(HERE)/capture_points.py $(NETLIST) --liberty $(FUNCTION_LIBS) \
	  --include $(BUILD)/capture/capture.svh --table $(BUILD)/capture/capture.tsv

capture: capture-points $(CELLS)
	$(call simulate,$(CAPTURE_BENCH) $(NETLIST),sjc_capture_tb,$(SEED),,+seed=$(SEED) +rounds=$(ROUNDS),$(TIMESCALE)) \
	  > $(BUILD)/capture/capture.log 2>&1; \
	status=$$?; \
	grep -E "^([0-9]+ rounds|check|CAPTURE)" $(BUILD)/capture/capture.log; \
	test $$status -eq 0 && $(call passed,CAPTURE,$(BUILD)/capture/capture.log)

# Check 0 predicted inverted on the good netlist, then the D input of its
# flop left open in a copy.
capture-bad: capture-points $(CELLS)
	mkdir -p $(BUILD)/bad
	! $(call simulate,$(CAPTURE_BENCH) $(NETLIST),sjc_capture_tb,$(SEED),,+seed=$(SEED) +rounds=$(ROUNDS) +flip=0,$(TIMESCALE)) \
	  > $(BUILD)/bad/capture_flip.log 2>&1
	grep -E "^check  0 .* FAIL" $(BUILD)/bad/capture_flip.log
	grep "CAPTURE FAIL 1 of" $(BUILD)/bad/capture_flip.log
	python3 $(HERE)/damage_netlist.py open-data $(NETLIST) $(BUILD)/bad/sjc_open_data.v \
	  --flop "$$(awk -F'\t' 'NR == 2 {print $$4}' $(BUILD)/capture/capture.tsv)"
	! $(call simulate,$(CAPTURE_BENCH) $(BUILD)/bad/sjc_open_data.v,sjc_capture_tb,$(SEED),,+seed=$(SEED) +rounds=$(ROUNDS),$(TIMESCALE)) \
	  > $(BUILD)/bad/capture_open.log 2>&1
	grep -E "^round 0 check 0 expected . read x" $(BUILD)/bad/capture_open.log
	grep "CAPTURE FAIL 1 of" $(BUILD)/bad/capture_open.log

# ============================================================================
# Routed delays
# ============================================================================
# CORNER=SS or FF picks the Liberty corner of the SDF and the SPEF of that
# corner, by default the flow's own extraction beside the netlist. The slow
# corner runs on the larger value of each SDF pair and the fast corner on
# the smaller, so that setup is tried at its worst in one and hold in the
# other.
CORNER         ?= SS
TIMED_CORNERS  ?= SS FF
DEF            ?= $(dir $(NETLIST))sjc.def
SPEF_SS        ?= $(dir $(NETLIST))sjc.spef
SPEF_FF        ?= $(dir $(NETLIST))sjc.spef
SPEF           ?= $(SPEF_$(CORNER))
SDF            := $(BUILD)/sdf/sjc_$(CORNER).sdf
VALUES_SS      := max
VALUES_FF      := min
VALUES         ?= $(VALUES_$(CORNER))
TIMED_MACROS   := $(basename $(notdir $(wildcard rtl/models/*.v)))
TIMED          := $(BUILD)/timed

# One capture round keeps a timed capture run near the length of the shift.
TIMED_ROUNDS   ?= 1

# Violations before 1 ns are counted apart. They come from the first clock
# edge after time zero, while every net is still leaving X.
STARTUP_NS     ?= 1

sdf: $(SDF)

$(SDF): $(DEF) $(SPEF) flow/write_sdf.tcl
	mkdir -p $(@D)
	CORNER=$(CORNER) DEF=$(DEF) SPEF=$(SPEF) ENVIRONMENT_SDC=constraints/sjc_environment.sdc SDF=$@ \
	  $(PNR_RUN) flow/write_sdf.tcl > $(@:.sdf=.log) 2>&1 || { tail -20 $(@:.sdf=.log); exit 1; }

timed-tools:
	@test -n '$(value sdf_timing)' || { echo "TIMING FAIL tools/tools.mk defines no sdf_timing"; exit 1; }

# $(call timed_run,NAME,TOP,SOURCES,ARGUMENTS,PASS WORD,LOG LINES)
# The run passes on its own pass line and no violation after start-up.
define timed_run
mkdir -p $(TIMED); \
start=$$(date +%s); \
$(call simulate,$(3),$(2),$(SEED),,$(4) $(call sdf_timing,$(2).dut,$(SDF),$(TIMED_MACROS),$(TIMED)/$(1)_$(CORNER).tsv,$(VALUES)),$(TIMESCALE)) \
  > $(TIMED)/$(1)_$(CORNER).log 2>&1; \
status=$$?; \
echo "$(1) with $(CORNER) $(VALUES) delays: exit $$status, wall $$(( $$(date +%s) - start )) s"; \
grep -E "$(6)" $(TIMED)/$(1)_$(CORNER).log; \
$(TIMING_CHECKS) $(TIMED)/$(1)_$(CORNER).tsv --from-ns $(STARTUP_NS) > $(TIMED)/$(1)_$(CORNER).checks; \
checks=$$?; \
cat $(TIMED)/$(1)_$(CORNER).checks; \
test $$status -eq 0 && $(call passed,$(5),$(TIMED)/$(1)_$(CORNER).log) && test $$checks -eq 0
endef

chains-sdf: trace $(CELLS) $(SDF) timed-tools
	$(call timed_run,chains,sjc_chains_tb,$(MODELS) $(NETLIST) $(HERE)/sjc_chains_tb.sv +incdir+$(BUILD)/chains,+seed=$(SEED),SHIFT,^(chain|shifting|SHIFT)|FAIL)

bist-sdf: netlist $(CELLS) $(SDF) timed-tools
	$(call timed_run,bist,sjc_bist_tb,$(MODELS) $(NETLIST) $(HERE)/sjc_bist_tb.sv +incdir+tests/unit/test,+stuck=$(STUCK),BIST,^(BIST|read data))

capture-sdf: capture-points $(CELLS) $(SDF) timed-tools
	$(call timed_run,capture,sjc_capture_tb,$(CAPTURE_BENCH) $(NETLIST),+seed=$(SEED) +rounds=$(TIMED_ROUNDS),CAPTURE,^([0-9]+ rounds|check|CAPTURE))

# clk at a period that the slow corner cannot meet, so the timing checks
# must fire after start-up.
BAD_CLK_PS ?= 400

timed-bad: netlist $(CELLS) $(SDF) timed-tools
	! ( $(call timed_run,bist_fast,sjc_bist_tb,$(MODELS) $(NETLIST) $(HERE)/sjc_bist_tb.sv +incdir+tests/unit/test,+stuck=-1 +clk_ps=$(BAD_CLK_PS),BIST,^(BIST|read data)) )
	grep "TIMING FAIL" $(TIMED)/bist_fast_$(CORNER).checks

timed:
	for corner in $(TIMED_CORNERS); do \
	  $(MAKE) -f $(HERE)/Makefile chains-sdf bist-sdf capture-sdf CORNER=$$corner || exit 1; \
	done
