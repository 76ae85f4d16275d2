# Tool commands of the flow, included by the top-level Makefile

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)

# Synthesis
SYNTH_EFFORT ?= medium

# One synthesis of the files $(1) into the netlist $(2), with its log and
# reports beside it
define synthesize
	mkdir -p $(dir $(2))
	env SYNTH_THREADS=$(THREADS) \
	    SYNTH_TOP='$(DESIGN_TOP)' \
	    SYNTH_FILES='$(1)' \
	    SYNTH_INCLUDES='$(DESIGN_INCLUDES)' \
	    SYNTH_DEFINES='$(DESIGN_DEFINES)' \
	    SYNTH_SDC='$(FLOW_SDC)' \
	    SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	    SYNTH_LIBS='$(KIT_SLOW_LIBS)' \
	    SYNTH_LEFS='$(KIT_LEFS)' \
	    SYNTH_DONT_USE='$(KIT_DONT_USE)' \
	    SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	    SYNTH_KEEP_MODULES='$(SYNTH_KEEP_MODULES)' \
	    SYNTH_REPORTS='$(dir $(2))' \
	    SYNTH_NETLIST='$(2)' \
	    $(GATESYN) tools/synth.tcl > $(dir $(2))synth.log 2>&1 \
	    || { tail -n 30 $(dir $(2))synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(dir $(2))synth.log || true
endef

$(SYNTH_NETLIST): $(DESIGN_MK) $(DESIGN_FILES) $(FLOW_SDC) tools/synth.tcl
	$(call synthesize,$(DESIGN_FILES),$@)

# The netlist that the layout starts from, where it is not the design's own
ifneq ($(LAYOUT_NETLIST),$(SYNTH_NETLIST))
$(LAYOUT_NETLIST): $(DESIGN_MK) $(LAYOUT_DESIGN_FILES) $(FLOW_SDC) tools/synth.tcl
	$(call synthesize,$(LAYOUT_DESIGN_FILES),$@)
endif

# Cells by unit: the same synthesis with every unit kept as a module of its
# own, for the size breakdown only. Optimization across the units' borders
# is lost, so the total is a little above the flow's netlist.
CELLS_DIR := $(BUILD)/cells
CELLS_MODULES := ing_fifo parser ctx_store key_table scheduler sailor_lane egress quarantine

$(CELLS_DIR)/cells_by_module.txt: $(DESIGN_MK) $(DESIGN_FILES) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(CELLS_DIR)
	env SYNTH_THREADS=$(THREADS) \
	    SYNTH_TOP='$(DESIGN_TOP)' \
	    SYNTH_FILES='$(DESIGN_FILES)' \
	    SYNTH_INCLUDES='$(DESIGN_INCLUDES)' \
	    SYNTH_DEFINES='$(DESIGN_DEFINES)' \
	    SYNTH_SDC='$(FLOW_SDC)' \
	    SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	    SYNTH_LIBS='$(KIT_SLOW_LIBS)' \
	    SYNTH_LEFS='$(KIT_LEFS)' \
	    SYNTH_DONT_USE='$(KIT_DONT_USE)' \
	    SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	    SYNTH_KEEP_MODULES='$(CELLS_MODULES)' \
	    SYNTH_REPORTS='$(CELLS_DIR)' \
	    SYNTH_NETLIST='$(CELLS_DIR)/$(DESIGN_TOP).v' \
	    $(GATESYN) tools/synth.tcl > $(CELLS_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(CELLS_DIR)/synth.log; exit 1; }

# Layout: the OpenROAD flow scripts with laypnr in place of openroad. The
# netlist and its constraints are handed over as the flow's own synthesis
# results, and make is told not to remake them (-o), since the flow would
# otherwise run its own synthesis step again on every call. A call that names
# several steps runs them in order (-j1), whatever the calling make's jobs.
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN_TOP)/$(FLOW_VARIANT)

LAYOUT_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(LAYOUT_DIR)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS) \
	DESIGN_MK=$(abspath $(DESIGN_MK)) \
	SYNTH_NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	FLOW_SDC_FILE=$(abspath $(LAYOUT_RESULTS)/1_2_yosys.sdc) \
	FLOW_DIR=$(abspath flow) \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# A copy keeps its old time where the content is the same, so that an
# unchanged netlist starts no layout stage again.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $< $@ || cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(LAYOUT_RESULTS)
	cat $^ > $@.new
	cmp -s $@.new $@ || mv $@.new $@

layout_inputs: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc

# A DEF beside each stage's database, written by laypnr, which alone reads
# its own .odb
$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb tools/write_def.tcl
	env LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYPNR) -no_init -exit tools/write_def.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }

# Reports of a stage, in the flow's environment
report_%: layout_inputs
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) STAGE=$* RUN_LOG_NAME_STEM=$*_report

# Pictures of a stage's DEF, drawn by openroad, which reads DEF but not the
# .odb of laypnr
OPENROAD ?= openroad
PICTURE_RESOLUTION ?= 2.5

$(BUILD)/%.png: $(LAYOUT_RESULTS)/%.def flow/picture.tcl
	env PICTURE_LEFS='$(KIT_LEFS)' PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	    PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
