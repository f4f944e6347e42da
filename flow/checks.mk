# ============================================================================
# checks.mk : own target checks and the routed-stage gate
# ============================================================================
CHECK_JOBS      ?= 4
CHECK_MODES     ?= func shift capture bist
CHECK_SDC_DIR   ?= constraints
PENDING         ?= signoff/pending
TECH_LEF         = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef
CHECK_LEFS       = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CHECK_SDCS       = $(foreach mode,$(CHECK_MODES),--sdc $(mode)=$(CHECK_SDC_DIR)/sjc_$(mode).sdc)

.PHONY: targets check-routed

# ============================================================================
# Targets that the sign-off command does not measure
# ============================================================================
# The inputs are read where they lie and are not rebuilt from here, so that a
# check never starts a layout stage.
TARGETS_DEF     ?= $(FLOW_DIR)/final/sjc.def
TARGETS_SPEF    ?= $(FLOW_DIR)/8_detail/sjc.spef
TARGETS_NETLIST ?= $(FLOW_DIR)/8_detail/sjc.v
TARGETS_PLAN    ?= $(FLOW_DIR)/2_floorplan/plan.tcl
TARGETS_CORNERS ?= slow fast
TARGETS_DIR     ?= $(FLOW_DIR)/targets

targets:
	python3 flow/check_targets.py --def $(TARGETS_DEF) --spef $(TARGETS_SPEF) --netlist $(TARGETS_NETLIST) \
	  --plan $(TARGETS_PLAN) $(CHECK_SDCS) $(addprefix --corner ,$(TARGETS_CORNERS)) $(addprefix --lef ,$(CHECK_LEFS)) \
	  --pending $(PENDING) --jobs $(CHECK_JOBS) --out $(TARGETS_DIR)

# ============================================================================
# Detailed-routing stage gate
# ============================================================================
ROUTED_DIR      ?= $(FLOW_DIR)/8_detail
ROUTED_PLAN     ?= $(FLOW_DIR)/2_floorplan/plan.tcl
ROUTED_CHECK_DIR ?= $(FLOW_DIR)/check_routed

check-routed:
	python3 flow/check_routed.py --stage $(ROUTED_DIR) --plan $(ROUTED_PLAN) $(CHECK_SDCS) \
	  $(addprefix --lef ,$(CHECK_LEFS)) --pending $(PENDING) --jobs $(CHECK_JOBS) --out $(ROUTED_CHECK_DIR)
