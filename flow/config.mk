# Layout settings of SAILOR-BPI for the OpenROAD flow scripts
#
# The top-level Makefile passes DESIGN_MK, SYNTH_NETLIST, FLOW_SDC_FILE and
# FLOW_DIR.

include $(DESIGN_MK)

export DESIGN_NAME = $(DESIGN_TOP)
export PLATFORM = ihp-sg13g2

# Netlist and constraints from our own synthesis
export VERILOG_FILES = $(SYNTH_NETLIST)
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_SDC_FILE)

# Kit views at both corners, macros included
MACROS := $(DESIGN_MACROS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

# Floorplan. The die is 1.5 times as wide as it is tall, and its height is
# the one figure that sizes the block. The first full synthesis gave
# 1.777 mm2 of cells, which scan and repair take to about 2.15 mm2 when
# placed. At 59% that needs 3.64 mm2 of free area, and with the keep-out
# (0.115 mm2) and the SRAMs with their halos (1.797 mm2) a core of 5.55 mm2.
export DIE_HEIGHT ?= 1940
DIE_WIDTH := $(shell echo $(DIE_HEIGHT) | awk '{ printf "%.2f", $$1 * 1.5 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_MARGIN = 10
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
	$(shell echo $(DIE_WIDTH) $(CORE_MARGIN) | awk '{ printf "%.2f", $$1 - $$2 }') \
	$(shell echo $(DIE_HEIGHT) $(CORE_MARGIN) | awk '{ printf "%.2f", $$1 - $$2 }')
export KEEPOUT_SIZE = 350
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export LANE_WEST_SHARE ?= 0.16

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_CLK = 13
export SCAN_CHAINS_ING_CLK = 3
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# Repair. Hold is repaired to 0.1 ns, which the SRAM inputs need once routed.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Clock tree, then repair against the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Routing on Metal2 to Metal5, TopMetal1 for the grid alone
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
