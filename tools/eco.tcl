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

# Extraction with the kit's rules scaled to sign-off's slow corner (12% more
# capacitance) and the technology LEF's resistances. On r15 that read the
# worst path 80 ps worse than sign-off did, where the nominal rules read it
# 0.64 ns better, so no setup margin is kept. Both corners get the slow
# corner's capacitance, which flatters hold at the fast one: hold keeps
# 0.1 ns in hand.
set_extraction_rules_file $::env(ECO_RULES)
repair_routed_timing -setup_margin 0.0 -hold_margin 0.1 -extract_args {-lef_res}

# Fill again, then the figures of the repaired layout
filler_placement $::env(FILL_CELLS)
check_placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/5_4_eco.odb
