# ============================================================================
# eco.mk : release 1.1 ECO, tdo_en on the routed 1.0 layout
# ============================================================================
ECO_NAME     := tdo_enable
ECO_HOME     := eco/$(ECO_NAME)
ECO_DIR      ?= $(BUILD)/eco/$(ECO_NAME)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard $(ECO_HOME)/*.patch))
ECO_COPIED   := rtl tb constraints tests/netlist tests/xcheck
ECO_CONFIG   := signoff/sjc_$(ECO_NAME).toml
ECO_START    := $(FLOW_DIR)/8_detail
ECO_CHAINS   := $(ECO_DIR)/chains.tsv
ECO_ROUTED   := $(ECO_DIR)/2_eco
ECO_FINAL    := $(ECO_DIR)/final
ECO_SDC_FILES = $(addprefix $(ECO_SRC)/constraints/,$(notdir $(SDC_FILES)))
ECO_RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json 2>/dev/null)
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/sjc_$(ECO_NAME)
ECO_MODELS    = $(filter-out tb/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))

.PHONY: eco eco-src eco-synth eco-layout eco-final eco-check-routed eco-equiv eco-netsim eco-netsim-timed
.PHONY: eco-scan-wire eco-targets eco-views eco-latency eco-signoff eco-record eco-release eco-bench eco-picture eco-pins eco-xcheck eco-equiv-synth

eco: $(ECO_FINAL)/sjc.gds $(ECO_FINAL)/sjc.png

# ============================================================================
# Patched copy
# ============================================================================
# The copy holds the 1.0 sources with the ECO's patches applied, and a
# design file that names them.
$(ECO_DIR)/src.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) eco/copy_design.py design.json $(shell find $(ECO_COPIED) -type f | sort)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests
	cp -r rtl tb constraints $(ECO_SRC).new/
	cp -r tests/netlist tests/xcheck $(ECO_SRC).new/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/copy_design.py design.json $(ECO_SRC).new/design.json --root $(ECO_SRC)
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The unchanged synthesis script makes the reference for equivalence and the
# source of the new logic.
$(ECO_DIR)/1_synth/inputs.sha: $(ECO_SRC)/design.json FORCE
	@$(STAMP) $@ $(ECO_SRC)/design.json $(ECO_RTL_FILES) $(ECO_SDC_FILES) $(SYNTH_SCRIPT)

$(ECO_DIR)/1_synth/sjc.v: $(ECO_DIR)/1_synth/inputs.sha
	mkdir -p $(@D)
	$(SYNTH_RUN) sjc $(ECO_SRC)/constraints/sjc_func.sdc $(@D) $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

eco-synth: $(ECO_DIR)/1_synth/sjc.v

# ============================================================================
# Cone of the new register and port
# ============================================================================
$(ECO_DIR)/cone.tcl: $(ECO_DIR)/1_synth/sjc.v $(FLOW_DIR)/1_synth/sjc.v $(ECO_START)/sjc.odb eco/cone.py
	python3 eco/cone.py --synth $< --base $(FLOW_DIR)/1_synth/sjc.v --routed $(ECO_START)/sjc.v \
	  --prefix eco_tdo_en_ --output $@

# The chain table of release 1.0 with the new flop after the tdo flop.
$(ECO_CHAINS): $(FLOW_DIR)/6_cts/sjc.odb eco/chain_table.py
	python3 eco/chain_table.py --chains $(FLOW_DIR)/6_cts/chains.tsv --after 'u_tap.tdo$$_DFF_NP0_' --add 'u_tap.tdo_en$$_DFF_NP0_' --output $@

# ============================================================================
# ECO on the routed 1.0 layout
# ============================================================================
$(ECO_ROUTED)/inputs.sha: $(ECO_DIR)/cone.tcl $(ECO_CHAINS) FORCE
	@$(STAMP) $@ $(ECO_START)/sjc.def $(ECO_DIR)/cone.tcl $(ECO_CHAINS) $(ECO_HOME)/eco.tcl eco/edits.tcl \
	  $(PNR_ECO) $(ECO_SDC_FILES) $(LAYOUT_TCL)

$(ECO_ROUTED)/sjc.odb: $(ECO_ROUTED)/inputs.sha
	mkdir -p $(@D)
	FLOW_SDC=$(ECO_SRC)/constraints/sjc_func.sdc PNR_HOOK=$(PNR_HOOK) PNR_REPORTS=$(PNR_REPORTS) PNR_ECO=$(PNR_ECO) \
	  PREVIOUS_DB=$(ECO_START)/sjc.odb CONE=$(ECO_DIR)/cone.tcl CHAINS=$(FLOW_DIR)/6_cts/chains.tsv STAGE_DIR=$(@D) \
	  $(PNR_RUN) $(ECO_HOME)/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }

eco-layout: $(ECO_ROUTED)/sjc.odb

# ============================================================================
# Final layout
# ============================================================================
$(ECO_FINAL)/sjc.def: $(ECO_ROUTED)/sjc.odb
	mkdir -p $(@D)
	cp $(ECO_ROUTED)/sjc.def $@

$(ECO_FINAL)/sjc.gds: $(ECO_FINAL)/sjc.def flow/def2gds.py
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd black_boxes='fake(ram7?|regfile)_.*' -rd lefs="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  -r flow/def2gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

$(ECO_FINAL)/sjc.png: $(ECO_FINAL)/sjc.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ ROUTED=1 openroad -no_init -exit flow/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

eco-final: eco

# ============================================================================
# Checks of the ECO layout
# ============================================================================
# The same own checks as for release 1.0, pointed at the ECO's layout and
# the patched constraints.
ECO_CHECK_VARS = FLOW_DIR=$(ECO_DIR) CHECK_SDC_DIR=$(ECO_SRC)/constraints

eco-pins: $(ECO_FINAL)/sjc.def
	python3 eco/check_pins.py --start $(ECO_START)/sjc.def --final $< --new tdo_en:south:M5:tdo:test_mode

eco-check-routed: $(ECO_ROUTED)/sjc.odb
	python3 flow/check_routed.py --stage $(ECO_ROUTED) --router-log eco.log --plan $(FLOW_DIR)/2_floorplan/plan.tcl \
	  $(foreach mode,$(CHECK_MODES),--sdc $(mode)=$(ECO_SRC)/constraints/sjc_$(mode).sdc) \
	  $(addprefix --lef ,$(CHECK_LEFS)) --pending $(PENDING) --jobs $(CHECK_JOBS) --out $(ECO_DIR)/check_routed

eco-scan-wire: $(ECO_ROUTED)/sjc.odb
	python3 flow/scan_wire.py --def $(ECO_ROUTED)/sjc.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

eco-targets: $(ECO_FINAL)/sjc.def
	$(MAKE) --no-print-directory targets $(ECO_CHECK_VARS) TARGETS_DEF=$(ECO_FINAL)/sjc.def TARGETS_SPEF=$(ECO_ROUTED)/sjc.spef \
	  TARGETS_NETLIST=$(ECO_ROUTED)/sjc.v TARGETS_PLAN=$(FLOW_DIR)/2_floorplan/plan.tcl TARGETS_DIR=$(ECO_DIR)/targets

# The patched synthesis against the patched RTL, and the routed ECO netlist
# against the patched synthesis.
eco-equiv-synth: $(ECO_DIR)/1_synth/sjc.v
	$(EQUIV_RUN) $< $(ECO_DIR)/1_synth/hints $(ECO_DIR)/equiv_synth $(ECO_RTL_FILES)

eco-equiv: $(ECO_ROUTED)/sjc.odb $(ECO_DIR)/1_synth/sjc.v
	$(EQUIV_NETLISTS_RUN) $(ECO_DIR)/1_synth/sjc.v $(ECO_ROUTED)/sjc.v $(ECO_DIR)/equiv

# ============================================================================
# Simulations on the patched RTL and the ECO netlist
# ============================================================================
ECO_NETSIM = $(MAKE) --no-print-directory -f $(ECO_SRC)/tests/netlist/Makefile HERE=$(ECO_SRC)/tests/netlist \
  NETLIST=$(ECO_ROUTED)/sjc.v CHAIN_TABLE=$(ECO_CHAINS) BUILD=$(ECO_DIR)/netsim

eco-netsim: $(ECO_ROUTED)/sjc.odb $(ECO_CHAINS)
	$(ECO_NETSIM) all

eco-netsim-timed: $(ECO_ROUTED)/sjc.odb $(ECO_CHAINS)
	$(ECO_NETSIM) timed \
	  $(if $(wildcard $(ECO_SIGNOFF_OUT)/parasitics/SS.spef),SPEF_SS=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef SPEF_FF=$(ECO_SIGNOFF_OUT)/parasitics/FF.spef)

eco-xcheck: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -f tests/xcheck/Makefile BUILD=$(ECO_DIR)/xcheck \
	  SOURCES="$(ECO_RTL_FILES) $(ECO_MODELS) $(ECO_SRC)/tests/xcheck/sjc_xcheck_tb.sv"

eco-latency: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -f tests/latency/Makefile BUILD=$(ECO_DIR)/latency \
	  SOURCES="$(ECO_RTL_FILES) $(ECO_MODELS) tests/latency/sjc_latency_tb.sv"

# ============================================================================
# Views of the ECO layout
# ============================================================================
eco-views: $(ECO_FINAL)/sjc.gds $(ECO_CHAINS)
	$(MAKE) --no-print-directory views VIEWS_ROUTED=$(ECO_ROUTED) VIEWS_GDS=$(ECO_FINAL)/sjc.gds VIEWS_CHAINS=$(ECO_CHAINS) \
	  VIEWS_DIR=$(ECO_DIR)/views VIEWS_WORK=$(ECO_DIR)/views_work SDC_FILES="$(ECO_SDC_FILES)" VIEWS_SDC_DIR=$(ECO_SRC)/constraints

# ============================================================================
# Sign-off of the ECO
# ============================================================================
# The sign-off command on the ECO's configuration, then the own checks of the
# ECO layout.
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco-bench

eco-signoff: eco $(ECO_CHAINS)
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_WHOLE_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-pins eco-targets eco-netsim eco-netsim-timed eco-scan-wire eco-latency eco-views || status=1; \
	exit $$status

eco-record:
	$(MAKE) eco-signoff SIGNOFF_FLAGS=--record

eco-release:
	$(MAKE) eco-signoff SIGNOFF_FLAGS=--release

# ============================================================================
# Picture
# ============================================================================
# The README's picture of the ECO's corner, committed from a named run. The
# highlights need the GUI's commands, which run offscreen.
eco-picture: $(ECO_FINAL)/sjc.def $(ECO_HOME)/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(ECO_FINAL)/corner.png openroad -gui -no_init -exit $(ECO_HOME)/image.tcl \
	  > $(ECO_FINAL)/corner.log 2>&1 || { tail -20 $(ECO_FINAL)/corner.log; exit 1; }
	klayout -zz -rd source=$(ECO_FINAL)/corner.png -rd target=doc/images/sjc_eco_tdo_enable.png -r flow/small_image.py
