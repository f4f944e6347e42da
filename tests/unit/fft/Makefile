# ============================================================================
# Makefile : FFT unit testbench in the simulator and in Verilator
# ============================================================================
ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD     := $(ROOT)/build/fft
VERILATOR ?= verilator
PYTHON    ?= python3
CORRUPT   ?= -1

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL := $(ROOT)/rtl/sjc_pkg.sv \
       $(ROOT)/rtl/sjc_clock_gate.sv \
       $(ROOT)/rtl/sjc_cmul.sv \
       $(sort $(wildcard $(ROOT)/rtl/sjc_fft*.sv))

MODELS := $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.v \
          $(ROOT)/rtl/models/fakeram_256x64.v \
          $(ROOT)/rtl/models/fakeregfile_128x64.v \
          $(ROOT)/rtl/models/fakeregfile_64x64.v

BENCH := tb_sjc_fft.sv

.PHONY: all sim verilate vectors clean

all: sim verilate

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
vectors: $(BUILD)/vectors_2/input.hex $(BUILD)/vectors_1/input.hex

$(BUILD)/vectors_%/input.hex: gen_vectors.py $(ROOT)/model/fft.py FORCE
	$(PYTHON) gen_vectors.py --lanes $* --out $(BUILD)/vectors_$* --corrupt $(CORRUPT)

FORCE:

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
sim: vectors
	$(call simulate,$(RTL) $(MODELS) $(BENCH),tb_sjc_fft,1,LANES=2,+vectors=$(BUILD)/vectors_2)
	$(call simulate,$(RTL) $(MODELS) $(BENCH),tb_sjc_fft,1,LANES=1,+vectors=$(BUILD)/vectors_1)

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
verilate: vectors $(BUILD)/verilator_2/Vtb_sjc_fft $(BUILD)/verilator_1/Vtb_sjc_fft
	$(BUILD)/verilator_2/Vtb_sjc_fft +vectors=$(BUILD)/vectors_2
	$(BUILD)/verilator_1/Vtb_sjc_fft +vectors=$(BUILD)/vectors_1

$(BUILD)/verilator_%/Vtb_sjc_fft: $(RTL) $(MODELS) $(BENCH)
	$(VERILATOR) --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_sjc_fft -GLANES=$* -Mdir $(BUILD)/verilator_$* $(RTL) $(MODELS) $(BENCH)

clean:
	rm -rf $(BUILD)/vectors_1 $(BUILD)/vectors_2 $(BUILD)/verilator_1 $(BUILD)/verilator_2
