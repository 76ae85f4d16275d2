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
# the one figure that sizes the block. The outline gives 59% utilization as
# the plan counts it: run r14 routed 2.539 mm2 of cells, which need 4.30 mm2
# of free area at 59%, and with the keep-out (0.115 mm2) and the SRAMs with
# their halos (1.797 mm2) a core of 6.21 mm2, so a die of 3078 x 2052 um.
# The SRAM channels keep the heights that their wires need (floorplan.tcl),
# and the middle band, 48 um lower than on r14's die, holds the lanes at 72%.
export DIE_HEIGHT ?= 2052
DIE_WIDTH := $(shell echo $(DIE_HEIGHT) | awk '{ printf "%.2f", $$1 * 1.5 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_MARGIN = 10
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
	$(shell echo $(DIE_WIDTH) $(CORE_MARGIN) | awk '{ printf "%.2f", $$1 - $$2 }') \
	$(shell echo $(DIE_HEIGHT) $(CORE_MARGIN) | awk '{ printf "%.2f", $$1 - $$2 }')
export KEEPOUT_SIZE = 350
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# Density that the lane regions are sized for (floorplan.tcl), which fits
# the five lanes into the middle band east of the parser
export LANE_DENSITY ?= 0.72
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# The router's derating (routing.tcl) is applied only at global routing. Read
# by the placer as well, it swells cells wherever it finds too few tracks and
# packs the rest of the die.
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/routing.tcl

# Placement. Routability-driven placement reads wires that must cross an SRAM
# row as congestion that no spreading can mend, and packs the rest of the die
# to make room for them, so the floorplan's channels and fences do that work.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_CLK = 13
export SCAN_CHAINS_ING_CLK = 3
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# Repair. Hold is repaired to 0.1 ns, which the SRAM inputs need once routed.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Clock tree. The kit's fanout limit of 8 holds on clock nets too. At the
# least spacing the tree builder takes (40 rows, 151 um) clk needed 55 to 60
# levels and 5.3 ns of latency; at 300 um it needs 26 to 29 and 2.6 ns, with
# 86 ps of slew at the registers. -max_skew is only a flag of CTS_ARGS, which
# then replaces the other two, so they are repeated there.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export CTS_MAX_SKEW = 0.2
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-max_skew $(CTS_MAX_SKEW)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl

# Repair after the tree, against the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Routing on Metal2 to Metal5, TopMetal1 for the grid alone
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Fill before detailed routing, without the kit's decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
