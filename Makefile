# SAILOR-BPI build
#
#   make synth | floorplan | place | cts | grt | route | eco | gds | flow
#   make report | picture | congestion | equiv-synth | equiv
#   make bench | xcheck | scan-shift | model | signoff | ci
#
# The design comes from design.json. FLOW_VARIANT names the build folder
# under build/flow/, and the tool commands come from tools/tools.mk.

DESIGN_JSON ?= design.json
FLOW_VARIANT ?= base
THREADS ?= 8

BUILD := build/flow/$(FLOW_VARIANT)
DESIGN_MK := $(BUILD)/design.mk

.PHONY: all synth floorplan place cts grt route eco gds picture report congestion flow layout_inputs clean_layout
all: flow

# Stage results are never removed as intermediate files of a picture or DEF
.SECONDARY:

# Design description
$(DESIGN_MK): $(DESIGN_JSON) flow/design.tcl
	mkdir -p $(dir $@)
	tclsh flow/design.tcl $< $@.new
	cmp -s $@.new $@ || mv $@.new $@

-include $(DESIGN_MK)

# Kit views, the slow corner for synthesis
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := $(DESIGN_MACROS)
KIT_SLOW_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT)/lib/$(macro)_slow_1p08V_125C.lib)
KIT_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)

# Scan flops come in after the floorplan, and the clock gates only where the
# RTL instantiates them.
KIT_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
	sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# Constraints, as the design description lists them for the flow
FLOW_SDC := $(DESIGN_SDC)
SIGNOFF_SDC_DIR := /opt/signoff

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_KEEP_MODULES := sailor_lane

# Layout
LAYOUT_DIR := $(BUILD)/layout

include tools/tools.mk
include tools/equiv.mk

synth: $(SYNTH_NETLIST)

# Each stage reruns when its own scripts change, and the stages after it
# follow by their databases.
$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc flow/config.mk
	$(LAYOUT_MAKE) do-1_synth

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb flow/config.mk \
		flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/pdn.tcl flow/tracks.tcl flow/routing_layers.tcl
	$(LAYOUT_MAKE) do-floorplan

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/place.tcl flow/ports.tcl
	$(LAYOUT_MAKE) do-place

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb flow/config.mk flow/cts_prepare.tcl flow/cts.tcl
	$(LAYOUT_MAKE) do-cts

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb flow/config.mk flow/routing.tcl
	$(LAYOUT_MAKE) do-5_1_grt

$(LAYOUT_RESULTS)/5_3_fillcell.odb: $(LAYOUT_RESULTS)/5_1_grt.odb flow/config.mk flow/detail_route.tcl
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell

# The ECO on the routed database, which the later stages take as the route.
# It extracts with the kit's rules at sign-off's slow corner, whose
# capacitance is 12% over the nominal rules.
ECO_RULES := $(BUILD)/rcx_slow.rules

$(ECO_RULES): $(KIT)/rcx_patterns.rules flow/scale_rules.awk
	mkdir -p $(dir $@)
	awk -v factor=1.12 -f flow/scale_rules.awk $< > $@

$(LAYOUT_RESULTS)/5_4_eco.odb: $(LAYOUT_RESULTS)/5_3_fillcell.odb $(ECO_RULES) flow/config.mk tools/eco.tcl flow/ports.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath tools/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_RULES=$(abspath $(ECO_RULES))
	test -s $@

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_4_eco.odb
	cp $< $@
	$(LAYOUT_MAKE) do-5_route.sdc

# The final report writes 6_final.odb and its DEF, which the GDS merge reads
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/5_route.odb flow/config.mk
	$(LAYOUT_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_RESULTS)/2_floorplan.def

place: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.def

cts: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/4_cts.def

grt: $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_RESULTS)/5_1_grt.def

route: $(LAYOUT_RESULTS)/5_3_fillcell.odb

eco: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.def

gds: $(LAYOUT_RESULTS)/6_final.gds

# Placed layout and its figures, and the congestion of the global route
picture: $(BUILD)/3_place.png

report: place
	$(MAKE) report_3_place REPORT_CONGESTION=1

$(BUILD)/congestion.png: $(LAYOUT_RESULTS)/5_1_grt.def flow/congestion_map.py
	python3 flow/congestion_map.py $(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN_TOP)/$(FLOW_VARIANT)/congestion.rpt $< $@

congestion: $(BUILD)/congestion.png

# The whole flow, which stops at the first stage that fails, with a DEF of
# every stage and the routed layout's figures
flow: floorplan place cts grt route eco gds
	$(MAKE) report_6_final

clean_layout:
	rm -rf $(LAYOUT_DIR)

# Own checks: top-level bench in both simulators, four-state reset check, scan
# shift through the placed chains, and the ordering models (outside CI)
.PHONY: bench xcheck scan-shift model signoff
bench:
	$(MAKE) -f tb/bench.mk bench-verilator bench-sim

xcheck:
	$(MAKE) -f tests/xcheck/xcheck.mk xcheck

scan-shift: gds
	$(MAKE) -f tests/scan_shift/scan_shift.mk scan-shift SCAN_SHIFT_DESIGN=$(LAYOUT_RESULTS)/6_final.def

model:
	$(MAKE) -C model/murphi model

# The whole sign-off on the routed layout, with the project's own scripts
signoff: flow equiv xcheck scan-shift
	$(MAKE) floorplan-check
	signoff run signoff/sailor_bpi.toml

include ci.mk
