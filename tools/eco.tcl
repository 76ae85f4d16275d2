# ECO on the routed database (5_4_eco)
#
# Timing, slew and capacitance are repaired once more on extracted wires,
# then the changed nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/ports.tcl

# Fillers out, so that new and resized cells find room
remove_fillers

# Port buffers that the repairs folded away
port_buffers sg13g2_buf_4

# Sign-off extracts its slow corner with 12% more capacitance than these
# nominal rules. A margin of 0.2 ns left one path 6 ps short there (r14).
set_extraction_rules_file $::env(RCX_RULES)
repair_routed_timing -setup_margin 0.35 -hold_margin 0.05

# Fill again, then the figures of the repaired layout
filler_placement $::env(FILL_CELLS)
check_placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/5_4_eco.odb
