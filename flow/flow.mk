# ============================================================================
# flow.mk : layout stages from synthesis to the final GDS
# ============================================================================
include tools/tools.mk

DESIGN_JSON  ?= design.json
FLOW_DIR     ?= build/flow
FLOW_SDC     ?= constraints/sjc_func.sdc
BUILD        ?= build
PLATFORM_LEF  = $(FLOW_HOME)/platforms/asap7/lef

RTL_FILES    := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SDC_FILES    := $(wildcard constraints/*.sdc)
CELL_LEFS     = $(addprefix $(PLATFORM_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)
MACRO_LEFS    = $(addprefix $(PLATFORM_LEF)/,fakeram_256x64.lef fakeram7_256x32.lef fakeregfile_128x64.lef fakeregfile_64x64.lef fakeregfile_32x46.lef)
LAYOUT_TCL    = flow/setup.tcl flow/settings.tcl flow/vt_share.tcl $(PNR_HOOK) $(PNR_REPORTS)

STAMP         = python3 flow/stamp.py
STAGE_ENV     = FLOW_SDC=$(FLOW_SDC) PNR_HOOK=$(PNR_HOOK) PNR_REPORTS=$(PNR_REPORTS)

.PHONY: synth floorplan scan global place cts route detail scan-wire final image picture check-floorplan early equiv equiv-routed bumps
.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================
synth: $(FLOW_DIR)/1_synth/sjc.v

$(FLOW_DIR)/1_synth/inputs.sha: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)

$(FLOW_DIR)/1_synth/sjc.v: $(FLOW_DIR)/1_synth/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files in $(DESIGN_JSON)"; exit 1; }
	mkdir -p $(@D)
	$(SYNTH_RUN) sjc $(FLOW_SDC) $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# ============================================================================
# Floorplan
# ============================================================================
floorplan: $(FLOW_DIR)/2_floorplan/sjc.odb

$(FLOW_DIR)/2_floorplan/inputs.sha: $(FLOW_DIR)/1_synth/sjc.v FORCE
	@$(STAMP) $@ $< flow/floorplan.py flow/pins.py flow/floorplan.tcl flow/pdn.tcl $(LAYOUT_TCL) $(SDC_FILES)

$(FLOW_DIR)/2_floorplan/sjc.odb: $(FLOW_DIR)/2_floorplan/inputs.sha
	mkdir -p $(@D)
	python3 flow/floorplan.py --netlist $(FLOW_DIR)/1_synth/sjc.v $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --output $(@D)/plan.tcl
	python3 flow/pins.py --netlist $(FLOW_DIR)/1_synth/sjc.v --plan $(@D)/plan.tcl --output $(@D)/pins.tcl
	$(STAGE_ENV) NETLIST=$(FLOW_DIR)/1_synth/sjc.v STAGE_DIR=$(@D) $(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

# ============================================================================
# Scan flop swap
# ============================================================================
scan: $(FLOW_DIR)/3_scan/sjc.odb

$(FLOW_DIR)/3_scan/inputs.sha: $(FLOW_DIR)/2_floorplan/sjc.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/2_floorplan/sjc.def flow/scan_swap.tcl $(LAYOUT_TCL)

$(FLOW_DIR)/3_scan/sjc.odb: $(FLOW_DIR)/3_scan/inputs.sha
	mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS_DB=$(FLOW_DIR)/2_floorplan/sjc.odb STAGE_DIR=$(@D) $(PNR_RUN) flow/scan_swap.tcl > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; exit 1; }

# ============================================================================
# First global placement and chain order
# ============================================================================
global: $(FLOW_DIR)/4_global/chains.tsv

$(FLOW_DIR)/4_global/inputs.sha: $(FLOW_DIR)/3_scan/sjc.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/3_scan/sjc.def flow/global_place.tcl $(LAYOUT_TCL)

$(FLOW_DIR)/4_global/sjc.odb: $(FLOW_DIR)/4_global/inputs.sha
	mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS_DB=$(FLOW_DIR)/3_scan/sjc.odb STAGE_DIR=$(@D) $(PNR_RUN) flow/global_place.tcl > $(@D)/global.log 2>&1 || { tail -20 $(@D)/global.log; exit 1; }

$(FLOW_DIR)/4_global/chains.tsv: $(FLOW_DIR)/4_global/sjc.odb flow/scan_chains.py
	python3 flow/scan_chains.py --flops $(@D)/flops.tsv --output $@

# ============================================================================
# Stitching, repair and legal placement
# ============================================================================
place: $(FLOW_DIR)/5_place/sjc.odb

$(FLOW_DIR)/5_place/inputs.sha: $(FLOW_DIR)/4_global/chains.tsv FORCE
	@$(STAMP) $@ $(FLOW_DIR)/4_global/sjc.def $< flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_TCL)

$(FLOW_DIR)/5_place/sjc.odb: $(FLOW_DIR)/5_place/inputs.sha
	mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS_DB=$(FLOW_DIR)/4_global/sjc.odb CHAINS=$(FLOW_DIR)/4_global/chains.tsv STAGE_DIR=$(@D) \
	  $(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }

# ============================================================================
# Clock trees, setup and hold repair
# ============================================================================
cts: $(FLOW_DIR)/6_cts/sjc.odb

$(FLOW_DIR)/6_cts/inputs.sha: $(FLOW_DIR)/5_place/sjc.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/5_place/sjc.def flow/cts.tcl flow/scan_restitch.tcl flow/scan_order.py $(LAYOUT_TCL)

$(FLOW_DIR)/6_cts/sjc.odb: $(FLOW_DIR)/6_cts/inputs.sha
	mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS_DB=$(FLOW_DIR)/5_place/sjc.odb CHAINS=$(FLOW_DIR)/4_global/chains.tsv STAGE_DIR=$(@D) $(PNR_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }

# ============================================================================
# Global routing and repair
# ============================================================================
route: $(FLOW_DIR)/7_route/sjc.odb

$(FLOW_DIR)/7_route/inputs.sha: $(FLOW_DIR)/6_cts/sjc.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/6_cts/sjc.def flow/route.tcl $(LAYOUT_TCL)

$(FLOW_DIR)/7_route/sjc.odb: $(FLOW_DIR)/7_route/inputs.sha
	mkdir -p $(@D)
	$(STAGE_ENV) PREVIOUS_DB=$(FLOW_DIR)/6_cts/sjc.odb STAGE_DIR=$(@D) $(PNR_RUN) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }

# ============================================================================
# Detailed routing and fill
# ============================================================================
detail: $(FLOW_DIR)/8_detail/sjc.odb

$(FLOW_DIR)/8_detail/inputs.sha: $(FLOW_DIR)/7_route/sjc.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/7_route/sjc.def flow/detail_route.tcl $(PNR_ROUTED_REPAIR) $(LAYOUT_TCL)

$(FLOW_DIR)/8_detail/sjc.odb: $(FLOW_DIR)/8_detail/inputs.sha
	mkdir -p $(@D)
	$(STAGE_ENV) PNR_ROUTED_REPAIR=$(PNR_ROUTED_REPAIR) PREVIOUS_DB=$(FLOW_DIR)/7_route/sjc.odb GUIDES=$(FLOW_DIR)/7_route/sjc.guide \
	  STAGE_DIR=$(@D) $(PNR_RUN) flow/detail_route.tcl > $(@D)/detail.log 2>&1 || { tail -20 $(@D)/detail.log; exit 1; }

# ============================================================================
# Scan wire share and final layout
# ============================================================================
scan-wire: $(FLOW_DIR)/8_detail/sjc.odb
	python3 flow/scan_wire.py --def $(FLOW_DIR)/8_detail/sjc.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

final: $(FLOW_DIR)/final/sjc.gds $(FLOW_DIR)/final/sjc.png

$(FLOW_DIR)/final/sjc.def: $(FLOW_DIR)/8_detail/sjc.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/8_detail/sjc.def $@

# The memories have no layout in the kit and stay empty cells.
$(FLOW_DIR)/final/sjc.gds: $(FLOW_DIR)/final/sjc.def flow/def2gds.py
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd black_boxes='fake(ram7?|regfile)_.*' -rd lefs="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  -r flow/def2gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

$(FLOW_DIR)/final/sjc.png: $(FLOW_DIR)/final/sjc.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ ROUTED=1 openroad -no_init -exit flow/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

# ============================================================================
# Supply bumps for the sign-off IR-drop check
# ============================================================================
bumps: $(FLOW_DIR)/2_floorplan/sjc.odb
	python3 flow/bumps.py --def $(FLOW_DIR)/2_floorplan/sjc.def --output signoff/sjc.bumps.toml

# ============================================================================
# Picture and floorplan check
# ============================================================================
image: $(FLOW_DIR)/5_place/sjc.png

# the README's picture, committed from a named run
picture: $(FLOW_DIR)/final/sjc.png
	klayout -zz -rd source=$< -rd target=doc/images/sjc_routed.png -r flow/small_image.py

$(FLOW_DIR)/5_place/sjc.png: $(FLOW_DIR)/5_place/sjc.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/5_place/sjc.def IMAGE=$@ openroad -no_init -exit flow/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

check-floorplan: $(FLOW_DIR)/5_place/sjc.odb
	python3 flow/bumps.py --def $(FLOW_DIR)/2_floorplan/sjc.def --output signoff/sjc.bumps.toml --check
	python3 flow/check_floorplan.py --def $(FLOW_DIR)/5_place/sjc.def --plan $(FLOW_DIR)/2_floorplan/plan.tcl \
	  --chains $(FLOW_DIR)/4_global/chains.tsv --settings flow/settings.tcl $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

# ============================================================================
# Equivalence of the synthesized netlist with the RTL
# ============================================================================
equiv: $(FLOW_DIR)/1_synth/sjc.v
	$(EQUIV_RUN) $(FLOW_DIR)/1_synth/sjc.v $(FLOW_DIR)/1_synth/hints $(FLOW_DIR)/equiv $(RTL_FILES)

# ============================================================================
# Equivalence of the routed netlist with the RTL
# ============================================================================
equiv-routed: $(FLOW_DIR)/8_detail/sjc.odb
	$(EQUIV_ROUTED_RUN) $(FLOW_DIR)/8_detail/sjc.v $(FLOW_DIR)/1_synth/hints $(FLOW_DIR)/equiv_routed $(RTL_FILES)

# ============================================================================
# Early sign-off on the placed layout
# ============================================================================
SIGNOFF       ?= signoff
CONFIG        ?= signoff/sjc.toml
SIGNOFF_CORES ?= 8

early: $(FLOW_DIR)/5_place/sjc.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/5_place/sjc.def --out $(BUILD)/signoff/early

include flow/checks.mk
include flow/views.mk
include flow/ir.mk
