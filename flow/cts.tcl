# Timing repair after the clock tree (POST_CTS_TCL)
#
# The constraints are read again once the tree is built, so that the port
# delays count from the mean clock arrival at the registers, and only then is
# setup and hold repaired. The flow's own repair at this step is off
# (SKIP_CTS_REPAIR_TIMING).

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
