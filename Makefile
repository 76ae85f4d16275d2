# SAILOR-BPI build
#
#   make synth | floorplan | place | cts | grt | route | eco | gds | flow | timing
#   make report | picture | congestion | cells | equiv-synth | equiv | views
#   make bench | xcheck | scan-shift | floorplan-check | model | signoff | ci
#
# Every target builds the base revision, or the DES revision with
# REVISION=des. The design comes from the revision's design description, and
# FLOW_VARIANT names the build folder under build/flow/. The tool commands
# come from tools/tools.mk.

# A fresh checkout stamps every file with its own time. Files whose content
# the build folder has seen before take back their recorded time, so that
# stages are redone only when the content of their inputs changes.
SOURCE_TIMES_ERROR := $(shell python3 flow/source_times.py build/source_times.txt 2>&1 || echo failed)
ifneq ($(SOURCE_TIMES_ERROR),)
$(error source times: $(SOURCE_TIMES_ERROR))
endif

# REVISION selects the base or the DES revision, whose sources are the frozen
# ones with the patch series of eco/des applied to a copy under build/des.
REVISION ?= base
ifeq ($(REVISION),des)
DESIGN_JSON ?= eco/des/design.json
FLOW_VARIANT ?= des
else ifneq ($(REVISION),base)
$(error REVISION is base or des)
endif
DESIGN_JSON ?= design.json
FLOW_VARIANT ?= base
THREADS ?= 8

# Sign-off configuration and floorplan targets of the revision. The DES
# revision keeps the base's outline, pins and SRAM placement.
BASE_ROUTED_DEF := build/flow/base/layout/results/ihp-sg13g2/sailor_bpi/base/6_final.def
ifeq ($(REVISION),des)
SIGNOFF_CONFIG := signoff/sailor_bpi_des.toml
CHECK_UTILIZATION_TARGET := 64
CHECK_REFERENCE_DEF := $(BASE_ROUTED_DEF)
else
SIGNOFF_CONFIG := signoff/sailor_bpi.toml
CHECK_UTILIZATION_TARGET := 59
CHECK_REFERENCE_DEF :=
endif

BUILD := build/flow/$(FLOW_VARIANT)
DESIGN_MK := $(BUILD)/design.mk

.PHONY: all synth floorplan place cts grt route eco gds picture report congestion flow layout_inputs clean_layout cells
all: flow

# Stage results are never removed as intermediate files of a picture or DEF
.SECONDARY:

# Design description
$(DESIGN_MK): $(DESIGN_JSON) flow/design.tcl
	mkdir -p $(dir $@)
	tclsh flow/design.tcl $< $@.new
	cmp -s $@.new $@ || mv $@.new $@

-include $(DESIGN_MK)

# The layout settings of the revision, which for the DES revision include the
# base's
FLOW_CONFIG := $(or $(DESIGN_FLOW_CONFIG),flow/config.mk)
FLOW_CONFIGS := $(sort flow/config.mk $(FLOW_CONFIG))

# DES revision sources. The patches apply to a fresh copy of the frozen RTL,
# testbench and unit benches, which is then synchronized by content into
# build/des/src, so that files whose content is unchanged keep their time.
DES_DIR := build/des
DES_SOURCES := $(DES_DIR)/src
DES_PATCHES := $(sort $(wildcard eco/des/*.patch))
DES_STAMP := $(DES_DIR)/patched.stamp

# The list of patches, rewritten only when it changes, so that a patch taken
# out of the series also makes the sources again
DES_LIST := $(DES_DIR)/patches.txt
# Each make that reads this file writes its own copy first, since the
# sign-off and CI targets read it in two makes side by side.
$(shell mkdir -p $(DES_DIR) && new=$(DES_LIST).new.$$$$ && echo $(DES_PATCHES) > $$new && \
    { cmp -s $$new $(DES_LIST) && rm $$new || mv $$new $(DES_LIST); })

$(DES_STAMP): $(DES_LIST) $(DES_PATCHES) $(wildcard rtl/* tb/* tests/unit/*)
	rm -rf $(DES_DIR)/new
	mkdir -p $(DES_DIR)/new/tests $(DES_SOURCES)
	cp -r rtl tb $(DES_DIR)/new/
	cp -r tests/unit $(DES_DIR)/new/tests/
	for patch in $(DES_PATCHES); do \
	    patch -p1 -s -N -d $(DES_DIR)/new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	rsync -rc --delete $(DES_DIR)/new/ $(DES_SOURCES)/
	rm -rf $(DES_DIR)/new
	touch $@

$(DES_SOURCES)/%: $(DES_STAMP) ;

.PHONY: des-sources
des-sources: $(DES_STAMP)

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

# The DES layout is placed and routed from its sources before the parser's
# segment-start mend, which eco/des/layout/ holds as patches, and takes the
# mended netlist by an ECO on its routed database (5_14_mend). Its layout
# sources are the DES sources with those patches taken back.
ifeq ($(REVISION),des)
DES_LAYOUT_PATCHES := $(sort $(wildcard eco/des/layout/*.patch))
DES_LAYOUT_SOURCES := $(DES_DIR)/layout_src
DES_LAYOUT_STAMP := $(DES_DIR)/layout.stamp
LAYOUT_DESIGN_FILES := $(patsubst $(DES_SOURCES)/%,$(DES_LAYOUT_SOURCES)/%,$(DESIGN_FILES))
LAYOUT_NETLIST := $(BUILD)/synth_layout/$(DESIGN_TOP).v

$(DES_LAYOUT_STAMP): $(DES_STAMP) $(DES_LAYOUT_PATCHES)
	rm -rf $(DES_DIR)/layout_new
	mkdir -p $(DES_LAYOUT_SOURCES)
	cp -r $(DES_SOURCES) $(DES_DIR)/layout_new
	for patch in $(DES_LAYOUT_PATCHES); do \
	    patch -p1 -s -R -d $(DES_DIR)/layout_new < $$patch || { echo "$$patch does not come out"; exit 1; }; \
	done
	rsync -rc --delete $(DES_DIR)/layout_new/ $(DES_LAYOUT_SOURCES)/
	rm -rf $(DES_DIR)/layout_new
	touch $@

$(DES_LAYOUT_SOURCES)/%: $(DES_LAYOUT_STAMP) ;
else
LAYOUT_NETLIST := $(SYNTH_NETLIST)
endif
SYNTH_KEEP_MODULES := sailor_lane

# Layout
LAYOUT_DIR := $(BUILD)/layout

include tools/tools.mk
include tools/equiv.mk

synth: $(SYNTH_NETLIST)

# Each stage reruns when its own scripts change, and the stages after it
# follow by their databases.
$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(FLOW_CONFIGS)
	$(LAYOUT_MAKE) do-1_synth

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(FLOW_CONFIGS) \
		flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/pdn.tcl flow/tracks.tcl flow/routing_layers.tcl
	$(LAYOUT_MAKE) do-floorplan

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(FLOW_CONFIGS) flow/scan_stitch.tcl flow/place.tcl flow/ports.tcl
	$(LAYOUT_MAKE) do-place

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(FLOW_CONFIGS) flow/cts_prepare.tcl flow/cts.tcl
	$(LAYOUT_MAKE) do-cts

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(FLOW_CONFIGS) flow/routing.tcl
	$(LAYOUT_MAKE) do-5_1_grt

$(LAYOUT_RESULTS)/5_3_fillcell.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(FLOW_CONFIGS) flow/detail_route.tcl
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell

# Timing of the routed layout as sign-off times it: the open extractor on the
# final DEF, capacitance scaled 12% up for the slow corner and down for the
# fast one, and each mode at each corner in a session of its own
TIMING_DIR := $(BUILD)/timing
EXTRACT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_FAST_LIBS := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACROS),$(KIT)/lib/$(macro)_fast_1p32V_m55C.lib)
timing_libs_slow := $(KIT_SLOW_LIBS)
timing_libs_fast := $(KIT_FAST_LIBS)
timing_factor_slow := 1.12
timing_factor_fast := 0.88

$(TIMING_DIR)/%_nominal.spef: $(LAYOUT_RESULTS)/%.def flow/extract.tcl
	mkdir -p $(dir $@)
	env EXTRACT_LEFS='$(KIT_LEFS)' EXTRACT_DEF=$< EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$@.new \
	    openroad -no_init -threads 1 -exit flow/extract.tcl > $(TIMING_DIR)/$*_extract.log 2>&1 \
	    || { tail -n 20 $(TIMING_DIR)/$*_extract.log; exit 1; }
	mv $@.new $@

define timing_corner
$$(TIMING_DIR)/%_$(1).spef: $$(TIMING_DIR)/%_nominal.spef flow/spef_corner.awk
	awk -v factor=$$(timing_factor_$(1)) -f flow/spef_corner.awk $$< > $$@.new
	mv $$@.new $$@

$$(TIMING_DIR)/%_$(2)_$(1).txt: $$(TIMING_DIR)/%_$(1).spef $$(LAYOUT_RESULTS)/%.def flow/final_timing.tcl $$(FLOW_SDC)
	env TIMING_LIBS='$$(timing_libs_$(1))' TIMING_LEFS='$$(KIT_LEFS)' TIMING_DEF=$$(LAYOUT_RESULTS)/$$*.def \
	    TIMING_SPEF=$$< TIMING_SDC=$$(FLOW_SDC) SIGNOFF_MODE=$(2) TIMING_REPORT=$$@.new TIMING_PATHS=$$(basename $$@) \
	    openroad -no_init -threads 1 -exit flow/final_timing.tcl > $$(basename $$@).log 2>&1 \
	    || { tail -n 20 $$(basename $$@).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,slow fast,$(foreach mode,func shift,$(eval $(call timing_corner,$(corner),$(mode)))))

TIMING_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(TIMING_DIR)/$(1)_$(mode)_$(corner).txt))

.PHONY: timing
timing: $(call TIMING_REPORTS,6_final)
	@grep -H 'wns' $^

# The ECO on the routed database, which the later stages take as the route.
# It extracts with the kit's rules at sign-off's slow corner, whose
# capacitance is 12% over the nominal rules.
ECO_RULES := $(BUILD)/rcx_slow.rules

$(ECO_RULES): $(KIT)/rcx_patterns.rules flow/scale_rules.awk
	mkdir -p $(dir $@)
	awk -v factor=1.12 -f flow/scale_rules.awk $< > $@

$(LAYOUT_RESULTS)/5_4_eco.odb: $(LAYOUT_RESULTS)/5_3_fillcell.odb $(ECO_RULES) $(FLOW_CONFIGS) tools/eco.tcl flow/ports.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath tools/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_RULES=$(abspath $(ECO_RULES))
	test -s $@

# The base's worst setup paths after the ECO are one-cycle job paths from the
# parser and the replay in the west to lanes 3 and 4 in the east, whose end
# registers' outputs stay inside their lane with time to spare. Those
# registers take their clock through a delay cell, chosen on sign-off's
# parasitics, until each path has 50 ps or the outputs leave no room, and hold
# is repaired on the changed nets (5_5_uskew, runs/eco.rst).
$(LAYOUT_RESULTS)/5_5_uskew.odb: $(LAYOUT_RESULTS)/5_4_eco.odb $(TIMING_DIR)/5_4_eco_slow.spef \
		$(TIMING_DIR)/5_4_eco_fast.spef $(FLOW_SDC) $(FLOW_CONFIGS) flow/useful_skew.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/useful_skew.tcl) RUN_LOG_NAME_STEM=5_5_uskew \
	    USKEW_INPUT=5_4_eco.odb USKEW_OUTPUT=5_5_uskew.odb USKEW_SDC=$(abspath $(FLOW_SDC)) \
	    USKEW_MARGIN=0.05 USKEW_PASSES=6 USKEW_FANOUT=1 \
	    USKEW_HOLD_MARGIN=0.05 USKEW_CELLS='$(USKEW_FINE_CELLS)' \
	    USKEW_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_4_eco_slow.spef) \
	    USKEW_SPEF_FAST=$(abspath $(TIMING_DIR)/5_4_eco_fast.spef)
	test -s $@

# Stages of the DES revision after the ECO, most on sign-off's parasitics.
# The parser's slot write register stands beside its readers in the
# south-east, 2.5 mm from its write data logic, and takes its clock two delay
# cells later (5_5_skew). Then slew and capacitance are repaired in the
# functional mode, since the crowded corner west of bank 1 has the ECO's last
# reroute detour nets whose drivers it had sized (5_6_electrical,
# runs/des.rst). The base takes only the useful skew stage above.
ifeq ($(REVISION),des)
ROUTED_STAGE := 5_22_split
else
ROUTED_STAGE := 5_5_uskew
endif

$(LAYOUT_RESULTS)/5_5_skew.odb: $(LAYOUT_RESULTS)/5_4_eco.odb $(TIMING_DIR)/5_4_eco_slow.spef \
		$(TIMING_DIR)/5_4_eco_fast.spef $(FLOW_CONFIGS) flow/clock_skew.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/clock_skew.tcl) RUN_LOG_NAME_STEM=5_5_skew \
	    SKEW_INPUT=5_4_eco.odb SKEW_REGISTERS='u_parser.q_write*' SKEW_EXCLUDE='*q_write_valid*' \
	    SKEW_CELL=sg13g2_dlygate4sd3_1 SKEW_STAGES=2 SKEW_HOLD_MARGIN=0.05 \
	    SKEW_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_4_eco_slow.spef) SKEW_SPEF_FAST=$(abspath $(TIMING_DIR)/5_4_eco_fast.spef)
	test -s $@

$(LAYOUT_RESULTS)/5_6_electrical.odb: $(LAYOUT_RESULTS)/5_5_skew.odb $(TIMING_DIR)/5_5_skew_slow.spef \
		$(TIMING_DIR)/5_5_skew_fast.spef $(FLOW_SDC) $(FLOW_CONFIGS) flow/eco_electrical.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_electrical.tcl) RUN_LOG_NAME_STEM=5_6_electrical \
	    ECO_INPUT=5_5_skew.odb ECO_OUTPUT=5_6_electrical.odb ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SLEW_MARGIN=10 \
	    ECO_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_5_skew_slow.spef) ECO_SPEF_FAST=$(abspath $(TIMING_DIR)/5_5_skew_fast.spef)
	test -s $@

# The scheduler's reset synchronizer was placed at the east edge, 1.9 mm from
# its scan bypass mux, and the repeaters between them took 3.9 ns, so that the
# recovery checks at the scheduler's registers missed by up to 0.66 ns. Its
# two flops go beside the mux, and the repeater chain between them is taken
# out (5_6_reset, tools/relocate.tcl).
$(LAYOUT_RESULTS)/5_6_reset.odb: $(LAYOUT_RESULTS)/5_6_electrical.odb $(ECO_RULES) $(FLOW_SDC) $(FLOW_CONFIGS) \
		tools/relocate.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath tools/relocate.tcl) RUN_LOG_NAME_STEM=5_6_reset \
	    RELOCATE_INPUT=5_6_electrical.odb RELOCATE_OUTPUT=5_6_reset.odb RELOCATE_SDC=$(abspath $(FLOW_SDC)) \
	    RELOCATE_REGISTERS='u_scheduler_reset.stage??_DFF_PN0_' RELOCATE_EAST_OF=1800 RELOCATE_LEAF_FANOUT=6 RELOCATE_TREE_FANOUT=8 \
	    RELOCATE_INVERTER=sg13g2_inv_4 RELOCATE_TREE_PINS='RESET_B SCE' \
	    RELOCATE_RULES=$(abspath $(ECO_RULES)) RELOCATE_SETUP_MARGIN=0.1
	test -s $@

# A second round, since the first one's reroute can lengthen a neighbouring
# net in the same corner (d28: an inverter left with 0.36 pF and a 2.27 ns edge)
$(LAYOUT_RESULTS)/5_7_electrical.odb: $(LAYOUT_RESULTS)/5_6_reset.odb $(TIMING_DIR)/5_6_reset_slow.spef \
		$(TIMING_DIR)/5_6_reset_fast.spef $(FLOW_SDC) $(FLOW_CONFIGS) flow/eco_electrical.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_electrical.tcl) RUN_LOG_NAME_STEM=5_7_electrical \
	    ECO_INPUT=5_6_reset.odb ECO_OUTPUT=5_7_electrical.odb ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SLEW_MARGIN=10 \
	    ECO_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_6_reset_slow.spef) \
	    ECO_SPEF_FAST=$(abspath $(TIMING_DIR)/5_6_reset_fast.spef)
	test -s $@

# Later clocks, register by register, where a register's input misses and its
# outputs have time to spare (5_8_skew), then a second routed repair of the
# paths left (5_9_eco) and one more round of slew and capacitance repair on
# sign-off's parasitics (5_10_electrical)
USKEW_CELLS := sg13g2_buf_1:0.20 sg13g2_dlygate4sd1_1:0.33 sg13g2_dlygate4sd2_1:0.42 sg13g2_dlygate4sd3_1:0.70

$(LAYOUT_RESULTS)/5_8_skew.odb: $(LAYOUT_RESULTS)/5_7_electrical.odb $(TIMING_DIR)/5_7_electrical_slow.spef \
		$(TIMING_DIR)/5_7_electrical_fast.spef $(FLOW_SDC) $(FLOW_CONFIGS) flow/useful_skew.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/useful_skew.tcl) RUN_LOG_NAME_STEM=5_8_skew \
	    USKEW_INPUT=5_7_electrical.odb USKEW_OUTPUT=5_8_skew.odb USKEW_SDC=$(abspath $(FLOW_SDC)) \
	    USKEW_MARGIN=0.05 USKEW_PASSES=6 \
	    USKEW_HOLD_MARGIN=0.05 USKEW_CELLS='$(USKEW_CELLS)' \
	    USKEW_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_7_electrical_slow.spef) \
	    USKEW_SPEF_FAST=$(abspath $(TIMING_DIR)/5_7_electrical_fast.spef)
	test -s $@

$(LAYOUT_RESULTS)/5_9_eco.odb: $(LAYOUT_RESULTS)/5_8_skew.odb $(ECO_RULES) $(FLOW_SDC) $(FLOW_CONFIGS) tools/eco_late.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath tools/eco_late.tcl) RUN_LOG_NAME_STEM=5_9_eco \
	    ECO_INPUT=5_8_skew.odb ECO_OUTPUT=5_9_eco.odb ECO_SDC=$(abspath $(FLOW_SDC)) \
	    ECO_RULES=$(abspath $(ECO_RULES)) ECO_SETUP_MARGIN=0.2
	test -s $@

$(LAYOUT_RESULTS)/5_10_electrical.odb: $(LAYOUT_RESULTS)/5_9_eco.odb $(TIMING_DIR)/5_9_eco_slow.spef \
		$(TIMING_DIR)/5_9_eco_fast.spef $(FLOW_SDC) $(FLOW_CONFIGS) flow/eco_electrical.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_electrical.tcl) RUN_LOG_NAME_STEM=5_10_electrical \
	    ECO_INPUT=5_9_eco.odb ECO_OUTPUT=5_10_electrical.odb ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SLEW_MARGIN=10 \
	    ECO_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_9_eco_slow.spef) \
	    ECO_SPEF_FAST=$(abspath $(TIMING_DIR)/5_9_eco_fast.spef)
	test -s $@

# Later clocks once more on sign-off's parasitics, for the few paths that the
# routed repair reads as met and sign-off does not, with the registers at the
# ends of a register's outputs clocked later first where it needs room
# (5_11_skew). The cells' delays are those measured on d29's 5_8_skew.
USKEW_FINE_CELLS := sg13g2_buf_1:0.14 sg13g2_dlygate4sd1_1:0.25 sg13g2_dlygate4sd2_1:0.33 sg13g2_dlygate4sd3_1:0.64

$(LAYOUT_RESULTS)/5_11_skew.odb: $(LAYOUT_RESULTS)/5_10_electrical.odb $(TIMING_DIR)/5_10_electrical_slow.spef \
		$(TIMING_DIR)/5_10_electrical_fast.spef $(FLOW_SDC) $(FLOW_CONFIGS) flow/useful_skew.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/useful_skew.tcl) RUN_LOG_NAME_STEM=5_11_skew \
	    USKEW_INPUT=5_10_electrical.odb USKEW_OUTPUT=5_11_skew.odb USKEW_SDC=$(abspath $(FLOW_SDC)) \
	    USKEW_MARGIN=0.03 USKEW_PASSES=6 USKEW_FANOUT=1 \
	    USKEW_HOLD_MARGIN=0.05 USKEW_CELLS='$(USKEW_FINE_CELLS)' \
	    USKEW_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_10_electrical_slow.spef) \
	    USKEW_SPEF_FAST=$(abspath $(TIMING_DIR)/5_10_electrical_fast.spef)
	test -s $@

$(LAYOUT_RESULTS)/5_12_electrical.odb: $(LAYOUT_RESULTS)/5_11_skew.odb $(TIMING_DIR)/5_11_skew_slow.spef \
		$(TIMING_DIR)/5_11_skew_fast.spef $(FLOW_SDC) $(FLOW_CONFIGS) flow/eco_electrical.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_electrical.tcl) RUN_LOG_NAME_STEM=5_12_electrical \
	    ECO_INPUT=5_11_skew.odb ECO_OUTPUT=5_12_electrical.odb ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SLEW_MARGIN=10 \
	    ECO_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_11_skew_slow.spef) \
	    ECO_SPEF_FAST=$(abspath $(TIMING_DIR)/5_11_skew_fast.spef)
	test -s $@

# The key table's reset synchronizer is moved beside its bypass mux as the
# scheduler's is in 5_6_reset, since the later clocks left its recovery paths
# 0.67 ns short across the 1 mm between them (5_13_reset).
$(LAYOUT_RESULTS)/5_13_reset.odb: $(LAYOUT_RESULTS)/5_12_electrical.odb $(ECO_RULES) $(FLOW_SDC) $(FLOW_CONFIGS) \
		tools/relocate.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath tools/relocate.tcl) RUN_LOG_NAME_STEM=5_13_reset \
	    RELOCATE_INPUT=5_12_electrical.odb RELOCATE_OUTPUT=5_13_reset.odb RELOCATE_SDC=$(abspath $(FLOW_SDC)) \
	    RELOCATE_REGISTERS='u_key_table_reset.stage??_DFF_PN0_' RELOCATE_EAST_OF=480 \
	    RELOCATE_BESIDE=u_key_table_reset.u_bypass RELOCATE_LEAF_FANOUT=6 RELOCATE_TREE_FANOUT=8 \
	    RELOCATE_INVERTER=sg13g2_inv_4 RELOCATE_TREE_PINS='RESET_B SCE' \
	    RELOCATE_RULES=$(abspath $(ECO_RULES)) RELOCATE_SETUP_MARGIN=0.1
	test -s $@

# The mended netlist goes into the routed layout (5_14_mend): first with the
# layout's scan flops and chains, so that only the mend's cells change, then
# by the layout tool's netlist ECO, which keeps every cell and wire that still
# serves. The mend's gates lengthen the segment-start paths from the lanes'
# ready registers into the parser's job (-1.45 ns after the ECO on d44), so
# the routed repair follows at a price of area that lets it go further
# (5_15_eco), then a buffer for each small driver left with a long wire on a
# late path (5_16_electrical). Later clocks for registers and clock gates
# after that (USKEW_GATES=1) made the parser's paths worse once routed, so
# they are not in the flow (runs/start_pop.rst).
$(LAYOUT_RESULTS)/mend_netlist.odb: $(LAYOUT_RESULTS)/3_place.odb $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_CONFIGS) \
		flow/scan_netlist.tcl flow/scan_replace.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/scan_netlist.tcl) RUN_LOG_NAME_STEM=mend_netlist \
	    SCAN_NETLIST_VERILOG=$(abspath $(SYNTH_NETLIST)) SCAN_NETLIST_CHAINS=$(abspath $(LAYOUT_RESULTS)/scan_chains.txt) \
	    SCAN_NETLIST_OUTPUT=$(abspath $@)
	test -s $@

$(LAYOUT_RESULTS)/5_14_mend.odb: $(LAYOUT_RESULTS)/5_13_reset.odb $(LAYOUT_RESULTS)/mend_netlist.odb $(ECO_RULES) \
		$(FLOW_SDC) $(FLOW_CONFIGS) tools/mend_layout.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath tools/mend_layout.tcl) RUN_LOG_NAME_STEM=5_14_mend \
	    MEND_INPUT=5_13_reset.odb MEND_OUTPUT=5_14_mend.odb MEND_SDC=$(abspath $(FLOW_SDC)) \
	    MEND_RULES=$(abspath $(ECO_RULES)) MEND_NETLIST=$(abspath $(LAYOUT_RESULTS)/mend_netlist.odb)
	test -s $@

$(LAYOUT_RESULTS)/5_15_eco.odb: $(LAYOUT_RESULTS)/5_14_mend.odb $(ECO_RULES) $(FLOW_SDC) $(FLOW_CONFIGS) tools/eco_late.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath tools/eco_late.tcl) RUN_LOG_NAME_STEM=5_15_eco \
	    ECO_INPUT=5_14_mend.odb ECO_OUTPUT=5_15_eco.odb ECO_SDC=$(abspath $(FLOW_SDC)) \
	    ECO_RULES=$(abspath $(ECO_RULES)) ECO_SETUP_MARGIN=0.2 ECO_AREA_PER_PERIOD=50
	test -s $@

$(LAYOUT_RESULTS)/5_16_electrical.odb: $(LAYOUT_RESULTS)/5_15_eco.odb $(TIMING_DIR)/5_15_eco_slow.spef \
		$(TIMING_DIR)/5_15_eco_fast.spef $(FLOW_SDC) $(FLOW_CONFIGS) flow/eco_electrical.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_electrical.tcl) RUN_LOG_NAME_STEM=5_16_electrical \
	    ECO_INPUT=5_15_eco.odb ECO_OUTPUT=5_16_electrical.odb ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SLEW_MARGIN=10 \
	    ECO_PATH_SLEW=0.8 ECO_PATH_BUFFER=sg13g2_buf_8 \
	    ECO_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_15_eco_slow.spef) \
	    ECO_SPEF_FAST=$(abspath $(TIMING_DIR)/5_15_eco_fast.spef)
	test -s $@

# Gates of the late paths at larger drives, each size timed on sign-off's
# parasitics and kept where it gains and its row has room within 40 um, so
# that no wire but those at the resized pins changes (5_17_sizing). On d46 the
# routed repair had left the parser's slot allocation and the lanes' clock
# gate enables late by its own extraction's few ps (runs/sizing.rst).
$(LAYOUT_RESULTS)/5_17_sizing.odb: $(LAYOUT_RESULTS)/5_16_electrical.odb $(TIMING_DIR)/5_16_electrical_slow.spef \
		$(TIMING_DIR)/5_16_electrical_fast.spef $(FLOW_SDC) $(FLOW_CONFIGS) flow/eco_sizing.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_sizing.tcl) RUN_LOG_NAME_STEM=5_17_sizing \
	    SIZING_INPUT=5_16_electrical.odb SIZING_OUTPUT=5_17_sizing.odb SIZING_SDC=$(abspath $(FLOW_SDC)) \
	    SIZING_MARGIN=0.05 SIZING_PASSES=6 SIZING_HOLD_FLOOR=0.1 SIZING_REACH=40 \
	    SIZING_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_16_electrical_slow.spef) \
	    SIZING_SPEF_FAST=$(abspath $(TIMING_DIR)/5_16_electrical_fast.spef)
	test -s $@

# The repair's chains of the parser's end count and block shape loop
# wander 1.5 times their span through the middle band: laid again on the
# straight line, an inverter each 600 um on Metal4 and Metal5 at twice their
# width and spacing (5_18_rechain). The ready flags of lanes 2 and 3, whose
# inputs have 0.3 ns to spare, then take their clocks ahead of their leaf
# buffers (5_19_tap), and the gates of the last late paths are sized again on
# sign-off's parasitics (5_20_sizing, runs/rechain.rst).
$(LAYOUT_RESULTS)/5_18_rechain.odb: $(LAYOUT_RESULTS)/5_17_sizing.odb $(FLOW_SDC) $(FLOW_CONFIGS) flow/eco_rechain.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_rechain.tcl) RUN_LOG_NAME_STEM=5_18_rechain \
	    RECHAIN_INPUT=5_17_sizing.odb RECHAIN_OUTPUT=5_18_rechain.odb RECHAIN_SDC=$(abspath $(FLOW_SDC)) \
	    RECHAIN_DRIVERS='_081893_ _074718_ _108694_ _109728_' RECHAIN_NEAR=40 RECHAIN_SPREAD=60 \
	    RECHAIN_FIRST=sg13g2_inv_4 RECHAIN_CELL=sg13g2_inv_16 RECHAIN_LAYERS=Metal4-Metal5 RECHAIN_STEP=600 \
	    RECHAIN_WIDTH=2 RECHAIN_NDR_LAYERS=Metal4:Metal5
	test -s $@

$(LAYOUT_RESULTS)/5_19_tap.odb: $(LAYOUT_RESULTS)/5_18_rechain.odb $(TIMING_DIR)/5_18_rechain_slow.spef \
		$(TIMING_DIR)/5_18_rechain_fast.spef $(FLOW_SDC) $(FLOW_CONFIGS) flow/eco_clock_tap.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_clock_tap.tcl) RUN_LOG_NAME_STEM=5_19_tap \
	    TAP_INPUT=5_18_rechain.odb TAP_OUTPUT=5_19_tap.odb TAP_SDC=$(abspath $(FLOW_SDC)) \
	    TAP_REGISTERS='g_lane[2].u_lane.ready$$$$_DFF_PN0_ g_lane[3].u_lane.ready$$$$_DFF_PN0_' \
	    TAP_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_18_rechain_slow.spef) \
	    TAP_SPEF_FAST=$(abspath $(TIMING_DIR)/5_18_rechain_fast.spef)
	test -s $@

$(LAYOUT_RESULTS)/5_20_sizing.odb: $(LAYOUT_RESULTS)/5_19_tap.odb $(TIMING_DIR)/5_19_tap_slow.spef \
		$(TIMING_DIR)/5_19_tap_fast.spef $(FLOW_SDC) $(FLOW_CONFIGS) flow/eco_sizing.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_sizing.tcl) RUN_LOG_NAME_STEM=5_20_sizing \
	    SIZING_INPUT=5_19_tap.odb SIZING_OUTPUT=5_20_sizing.odb SIZING_SDC=$(abspath $(FLOW_SDC)) \
	    SIZING_MARGIN=0.05 SIZING_PASSES=6 SIZING_HOLD_FLOOR=0.1 SIZING_REACH=40 \
	    SIZING_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_19_tap_slow.spef) \
	    SIZING_SPEF_FAST=$(abspath $(TIMING_DIR)/5_19_tap_fast.spef)
	test -s $@

# One bit of the slot allocation, whose input from the block shape logic
# was left 18 ps late and whose outputs wait a cycle in the quarantine's
# staging registers, takes its clock through a buffer (5_21_delay).
$(LAYOUT_RESULTS)/5_21_delay.odb: $(LAYOUT_RESULTS)/5_20_sizing.odb $(TIMING_DIR)/5_20_sizing_slow.spef \
		$(TIMING_DIR)/5_20_sizing_fast.spef $(FLOW_SDC) $(FLOW_CONFIGS) flow/eco_clock_delay.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_clock_delay.tcl) RUN_LOG_NAME_STEM=5_21_delay \
	    DELAY_INPUT=5_20_sizing.odb DELAY_OUTPUT=5_21_delay.odb DELAY_SDC=$(abspath $(FLOW_SDC)) \
	    DELAY_REGISTERS='u_parser.q_alloc[25]$$$$_DFFE_PP_' DELAY_CELL=sg13g2_buf_1 \
	    DELAY_SPEF_SLOW=$(abspath $(TIMING_DIR)/5_20_sizing_slow.spef) \
	    DELAY_SPEF_FAST=$(abspath $(TIMING_DIR)/5_20_sizing_fast.spef)
	test -s $@

# Nine delay cells of the slot write register's later clock (5_5_skew) drive
# clock pins at 147 to 168 ps of slew at the typical corner, where sign-off
# allows 150 ps: each gets a twin for half its pins (5_22_split).
SPLIT_CELLS := skew_1_1134839 skew_2_1134841 skew_3_1134843 skew_4_1134845 skew_5_1134847 \
    skew_7_1134851 skew_10_1134857 skew_15_1134867 skew_33_1134903
$(LAYOUT_RESULTS)/5_22_split.odb: $(LAYOUT_RESULTS)/5_21_delay.odb $(FLOW_CONFIGS) flow/eco_clock_split.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_clock_split.tcl) RUN_LOG_NAME_STEM=5_22_split \
	    SPLIT_INPUT=5_21_delay.odb SPLIT_OUTPUT=5_22_split.odb SPLIT_CELLS='$(SPLIT_CELLS)'
	test -s $@

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/$(ROUTED_STAGE).odb
	cp $< $@
	$(LAYOUT_MAKE) do-5_route.sdc

# The final report writes 6_final.odb and its DEF, which the GDS merge reads
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/5_route.odb $(FLOW_CONFIGS)
	$(LAYOUT_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_RESULTS)/2_floorplan.def

place: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.def

cts: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/4_cts.def

grt: $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_RESULTS)/5_1_grt.def

route: $(LAYOUT_RESULTS)/5_3_fillcell.odb

eco: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.def

gds: $(LAYOUT_RESULTS)/6_final.gds

# Cells of each unit, from a synthesis that keeps the units apart
cells: $(CELLS_DIR)/cells_by_module.txt
	@awk '/^=== / { module = $$2 } / cells$$/ && module != "" { print module, $$1; module = "" }' $<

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
	$(MAKE) -j4 timing

clean_layout:
	rm -rf $(LAYOUT_DIR)

# Own checks: top-level bench in both simulators, four-state reset check, scan
# shift through the placed chains, and the ordering models (outside CI)
.PHONY: bench xcheck scan-shift model signoff
bench:
	$(MAKE) -f tb/bench.mk bench-verilator bench-sim

xcheck: $(DESIGN_FILES)
	$(MAKE) -f tests/xcheck/xcheck.mk xcheck XCHECK_DESIGN_JSON=$(DESIGN_JSON) \
	    XCHECK_BUILD=$(abspath build/xcheck/$(REVISION))

scan-shift: gds
	$(MAKE) -f tests/scan_shift/scan_shift.mk scan-shift SCAN_SHIFT_DESIGN=$(LAYOUT_RESULTS)/6_final.def \
	    SCAN_SHIFT_BUILD=$(abspath build/scan_shift/$(FLOW_VARIANT))

model:
	$(MAKE) -C model/murphi model

# The whole sign-off of both revisions on their routed layouts, with the
# project's own scripts and the hand-off views. The DES revision's layout takes
# longest (more than six hours from a clean checkout), so the base's layout,
# checks and sign-off run beside it. The DES revision's checks compare its layout with the base's, and
# a sign-off run of either takes about 31 GB of the machine's 47, so its own
# checks and sign-off follow once both are done. A release run holds both to
# the release bars, with nothing left open, and compares its figures with
# those that the last recorded run wrote to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 6

.PHONY: signoff-revision signoff-base flow-des release
signoff:
	$(MAKE) des-sources REVISION=des
	$(MAKE) -j2 signoff-base flow-des
	$(MAKE) signoff-revision REVISION=des

signoff-base:
	$(MAKE) signoff-revision REVISION=base

flow-des:
	$(MAKE) flow REVISION=des

release:
	$(MAKE) signoff SIGNOFF_ARGS=--release

signoff-revision: flow equiv xcheck scan-shift
	$(MAKE) floorplan-check
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

include ci.mk
include tools/views.mk
