# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================
VIEWS_ROUTED  ?= $(FLOW_DIR)/8_detail
VIEWS_GDS     ?= $(FLOW_DIR)/final/sjc.gds
VIEWS_CHAINS  ?= $(FLOW_DIR)/6_cts/chains.tsv
VIEWS_DIR     ?= $(FLOW_DIR)/views
VIEWS_WORK    ?= $(FLOW_DIR)/views_work
VIEWS_CORNERS  = slow fast
VIEWS_SDC_DIR ?= constraints

VIEWS_INPUTS   = $(VIEWS_ROUTED)/sjc.odb $(VIEWS_ROUTED)/sjc.v $(VIEWS_ROUTED)/sjc.spef $(VIEWS_GDS) $(VIEWS_CHAINS)
VIEWS_SDC      = $(VIEWS_WORK)/sdc/sjc_func.sdc
VIEWS_ENV      = FLOW_SDC=$(VIEWS_SDC) PNR_HOOK=$(PNR_HOOK) STAGE_DIR=$(VIEWS_WORK) ROUTED_DB=$(VIEWS_ROUTED)/sjc.odb
VIEWS_LIBS     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sjc_$(corner).lib)
VIEWS_SDCS     = $(addprefix $(VIEWS_DIR)/,$(notdir $(SDC_FILES)))
VIEWS_FILES    = $(addprefix $(VIEWS_DIR)/,sjc.gds sjc.v sjc.spef sjc.lef chains.tsv sjc_chains.txt) $(VIEWS_LIBS) $(VIEWS_SDCS)

.PHONY: views views-check

views: $(VIEWS_DIR)/check.rpt

# ============================================================================
# Inputs
# ============================================================================
# The routed stage and the GDS are read where they lie and never rebuilt
# from here, so that no view starts a layout stage. The stamp changes only
# with their contents.
$(VIEWS_WORK)/inputs.sha: FORCE
	@for input in $(VIEWS_INPUTS); do test -s $$input || { echo "views: $$input is missing"; exit 1; }; done
	@$(STAMP) $@ $(VIEWS_INPUTS)

# ============================================================================
# Copies
# ============================================================================
$(VIEWS_DIR)/sjc.gds: $(VIEWS_WORK)/inputs.sha
	mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/sjc.v $(VIEWS_DIR)/sjc.spef: $(VIEWS_DIR)/%: $(VIEWS_WORK)/inputs.sha
	mkdir -p $(@D)
	cp $(VIEWS_ROUTED)/$* $@

$(VIEWS_DIR)/chains.tsv: $(VIEWS_WORK)/inputs.sha
	mkdir -p $(@D)
	cp $(VIEWS_CHAINS) $@

$(VIEWS_SDCS): $(VIEWS_DIR)/%.sdc: $(VIEWS_SDC_DIR)/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Constraints for the timing models
# ============================================================================
# The port driving cell would be counted into every arc of the models, so
# the work copy of the constraints goes without it.
$(VIEWS_SDC): $(SDC_FILES)
	rm -rf $(@D).new
	mkdir -p $(@D).new
	cp $(SDC_FILES) $(@D).new
	grep -q '^[[:space:]]*set_driving_cell[[:space:]]' $(@D).new/sjc_environment.sdc \
	  || { echo "views: sjc_environment.sdc has no set_driving_cell line to take out"; exit 1; }
	sed -i '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(@D).new/sjc_environment.sdc
	! grep -n '^[[:space:]]*set_driving_cell' $(@D).new/*.sdc
	test -f $(@D).new/$(@F)
	rm -rf $(@D)
	mv $(@D).new $(@D)

# ============================================================================
# Abstract and timing models
# ============================================================================
$(VIEWS_DIR)/sjc.lef: $(VIEWS_WORK)/inputs.sha flow/views.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	$(VIEWS_ENV) VIEW=abstract OUTPUT=$@ $(PNR_RUN) flow/views.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

# One session for each corner, which loads only that corner's libraries.
$(VIEWS_LIBS): $(VIEWS_DIR)/sjc_%.lib: $(VIEWS_WORK)/inputs.sha $(VIEWS_SDC) flow/views.tcl $(LAYOUT_TCL)
	mkdir -p $(@D) $(VIEWS_WORK)
	$(VIEWS_ENV) VIEW=timing CORNER=$* SPEF=$(VIEWS_ROUTED)/sjc.spef OUTPUT=$@ $(PNR_RUN) flow/views.tcl \
	  > $(VIEWS_WORK)/timing_$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1; }

# ============================================================================
# Chain description
# ============================================================================
# The netlist gives each flop's clock and edge and the inversion of each chain.
$(VIEWS_DIR)/sjc_chains.txt: $(VIEWS_DIR)/chains.tsv $(VIEWS_DIR)/sjc.v flow/views.py
	python3 flow/views.py chains --chains $< --netlist $(VIEWS_DIR)/sjc.v --output $@ || { rm -f $@; exit 1; }

# ============================================================================
# Check
# ============================================================================
# views-check reads the views where they lie, so that a changed copy can be
# checked alone.
VIEWS_CHECK = python3 flow/views.py check --netlist $(VIEWS_DIR)/sjc.v --lef $(VIEWS_DIR)/sjc.lef \
  $(foreach corner,$(VIEWS_CORNERS),--lib $(corner)=$(VIEWS_DIR)/sjc_$(corner).lib) --sdc $(VIEWS_DIR)/sjc_func.sdc \
  --gds $(VIEWS_DIR)/sjc.gds --spef $(VIEWS_DIR)/sjc.spef --chains $(VIEWS_DIR)/chains.tsv

$(VIEWS_DIR)/check.rpt: $(VIEWS_FILES) flow/views.py
	$(VIEWS_CHECK) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

views-check:
	$(VIEWS_CHECK)
