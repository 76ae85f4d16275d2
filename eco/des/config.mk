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
# The vertical layers keep more tracks for global routing: Metal2 40% rather
# than 35% and Metal4 90% rather than 85%. On the mended RTL the passage down
# to egress between the key table's east end and the east edge, which all
# the lanes' results and the egress pins' wires cross, is the worst place
# (2822, 705 um at 151 to 156% of what detailed routing can fill), and every
# global route of the stock settings ended a few gcell edges short there or
# after repair (runs/mends.rst, d34 to d40).
export METAL2_ADJUSTMENT = 0.60
export METAL4_ADJUSTMENT = 0.10
export LANE_EAST_GAP = 80
