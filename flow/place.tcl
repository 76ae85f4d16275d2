# Setup repair on the legal placement (POST_DETAIL_PLACE_TCL)
#
# The flow repairs timing only after the clock tree. A first setup repair
# here, on ideal clocks, takes the long reset and bus trees apart early, so
# that the tree and its repair start from a placement that nearly meets.

source $::env(FLOW_DIR)/ports.tcl
port_buffers sg13g2_buf_4

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
