# ============================================================================
# tools.mk : commands of the tools that the flow and tests call
# ============================================================================
SYNTH        ?= gatesyn
PNR          ?= laypnr
SIM          ?= poppy sim
SIM_VERILATE ?= poppy verilate
EQUIV        ?= eqcheck

# ============================================================================
# Flow invocations
# ============================================================================
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
PNR_THREADS  ?= 8
PNR_RUN       = $(PNR) -threads $(PNR_THREADS) -exit
PNR_HOOK      = tools/pnr_hook.tcl
PNR_REPORTS   = tools/pnr_reports.tcl
PNR_ROUTED_REPAIR = tools/pnr_routed_repair.tcl
PNR_ECO       = tools/pnr_eco.tcl

# ============================================================================
# Simulation
# ============================================================================
# $(call simulate,SOURCES,TOP,SEED,PARAMETERS,ARGUMENTS,TIMESCALE)
simulate = $(SIM) $(1) --top $(2) --seed $(3) --threads 2 $(foreach parameter,$(4),-G$(parameter)) $(if $(6),--timescale $(6)) $(5)

# ============================================================================
# Equivalence
# ============================================================================
# Only exit 0 passes: no answer within the budget is a failure.
EQUIV_RUN        = tools/equiv.sh
# Routed netlist: scan_en and test_mode held low, scan_out off both sides.
EQUIV_ROUTED_RUN = tools/equiv_routed.sh
# A routed netlist against a synthesized one, with the same holds.
EQUIV_NETLISTS_RUN = tools/equiv_netlists.sh

# ============================================================================
# Timed netlist simulation
# ============================================================================
# $(call sdf_timing,SCOPE,SDF,MACROS,REPORT,min|max): one value set of an SDF
# file annotated at SCOPE, the macros timed at their pins, negative limits
# kept, X on a violation, and every violation written to REPORT.
empty :=
comma := ,
space := $(empty) $(empty)
sdf_timing = -sdf $(5):$(1)=$(2) -sdf_mtm $(5) -sdf_macro $(subst $(space),$(comma),$(strip $(3))) +neg_tchk -tchk_xgen -tchk_report $(4)
# Violations of a timed run, read from the simulator's report.
TIMING_CHECKS = python3 tools/timing_checks.py
