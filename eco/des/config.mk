# Layout settings of the DES revision: the base's, in the same outline, with
# the same pins, macro placement and grid

include $(FLOW_DIR)/config.mk

# The DES lanes are 14% larger, and what their regions take from the band
# the other units lose (runs/des.rst). Packed to 80%, the lanes start 340 um
# from the west edge and the other units are placed at a density of 0.80,
# against 0.77 in the base and 0.86 with the lanes at 75%; at 85% the lanes
# themselves no longer route.
# Metal3 keeps 60% of its tracks for the router rather than 50%, and a gap
# of 80 um east of the lanes opens a way down to egress for their results.
export LANE_DENSITY = 0.80
export METAL3_ADJUSTMENT = 0.40
export LANE_EAST_GAP = 80

# The global router's rip-up rounds on the DES netlist end lower every six
# rounds (47, 38 and 33 gcell edges short at rounds 21, 26 and 30 of the
# mended RTL's first route), so it gets more rounds than the stock 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
