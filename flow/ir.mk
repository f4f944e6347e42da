# ============================================================================
# ir.mk : static IR-drop estimate on a routed layout
# ============================================================================
IR_DEF         ?= $(FLOW_DIR)/final/sjc.def
IR_POWER       ?= build/signoff/sjc/power/instances.tsv
IR_LIMITS      ?= signoff/sjc.limits.toml
IR_BUMPS       ?= signoff/sjc.bumps.toml
IR_SOURCE_SIZE ?= 1.6
IR_THREADS     ?= 4
IR_IDEAL       ?=
IR_DIR         ?= $(FLOW_DIR)/ir
IR_LEFS         = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: ir-estimate

# The summary holds the worst drop of each supply, the voltage files every pin.
ir-estimate:
	mkdir -p $(IR_DIR)
	LEFS="$(IR_LEFS)" IR_DEF=$(IR_DEF) IR_POWER=$(IR_POWER) IR_LIMITS=$(IR_LIMITS) \
	  IR_BUMPS=$(IR_BUMPS) IR_SOURCE_SIZE=$(IR_SOURCE_SIZE) IR_THREADS=$(IR_THREADS) IR_IDEAL="$(IR_IDEAL)" IR_OUT=$(IR_DIR) \
	  openroad -no_init -exit flow/ir_estimate.tcl > $(IR_DIR)/ir.log 2>&1 || (tail -5 $(IR_DIR)/ir.log; exit 1)
	cat $(IR_DIR)/summary.tsv
