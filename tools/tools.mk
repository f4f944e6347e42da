# ============================================================================
# tools.mk : commands of the tools that the flow and tests call
# ============================================================================
SYNTH        ?= gatesyn
PNR          ?= laypnr
SIM          ?= poppy sim
SIM_VERILATE ?= poppy verilate
EQUIV        ?= eqcheck
